# ----------------------------------------------------------------------------
# spares.tcl    spare-cell islands after global placement
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Keepouts
# ============================================================================

# Macro halos and every placement blockage take no island, but for the clock
# channel between the dwell logs, where the trunk stands. The islands cover
# all the rest of the core, wherever cells may come to stand.
set log_a [find_macro [lindex $log_pair 0]]
set log_b [find_macro [lindex $log_pair 1]]
set channel_x0 [[$log_a getBBox] xMax]
set channel_x1 [[$log_b getBBox] xMin]

set keepouts {}
set halo [dbu $macro_halo]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] >= $channel_x0 && [$box xMax] <= $channel_x1} continue
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Stretches of the core without rows, merged over the rows that share them
set core [$block getCoreArea]
set gaps {}
foreach row [$block getRows] { dict lappend gaps [[$row getBBox] yMin] [list [[$row getBBox] xMin] [[$row getBBox] xMax]] }
set open {}
foreach y [lsort -integer [dict keys $gaps]] {
    set x [$core xMin]
    set found {}
    foreach span [lsort -integer -index 0 [dict get $gaps $y]] {
        lassign $span low high
        if {$low > $x} { lappend found [list $x $low] }
        set x [expr {max($x, $high)}]
    }
    if {$x < [$core xMax]} { lappend found [list $x [$core xMax]] }
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    set next {}
    foreach span $found {
        if {[dict exists $open $span]} { dict set next $span [dict get $open $span] } else { dict set next $span $y }
    }
    dict for {span start} $open {
        if {![dict exists $next $span]} { lassign $span low high; lappend keepouts [list $low $start $high $y] }
    }
    set open [dict map {span start} $next { set start }]
    set last_top [expr {$y + $height}]
}
dict for {span start} $open { lassign $span low high; lappend keepouts [list $low $start $high $last_top] }

set keepout_file $flow_dir/reports/spare_keepouts.txt
set file [open $keepout_file w]
puts $file [format "core %.3f %.3f %.3f %.3f" [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
foreach box $keepouts { puts $file "keepout [lmap value $box { format %.3f [um $value] }]" }
close $file

# ============================================================================
# Islands
# ============================================================================

set site       [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set masters {}
set island_width 0
foreach {function name} $spare_cells {
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "no spare master $name" }
    dict set masters $function $master
    incr island_width [expr {[$master getWidth] + $site_width}]
}
set tie_master [$db findMaster $tie_cell]
incr island_width [expr {[$tie_master getWidth] + $site_width}]
lassign $spare_repeater repeater_function repeater_name
set repeater_master [$db findMaster $repeater_name]
if {$repeater_master eq "NULL"} { error "no spare master $repeater_name" }
incr island_width [expr {$spare_repeaters_max * ([$repeater_master getWidth] + $site_width)}]

# Control registers at their global placement, each of which needs a
# repeater island within reach
set control_file $flow_dir/reports/spare_controls.txt
set file [open $control_file w]
set controls 0
foreach inst [$block getInsts] {
    if {![string match *__*df* [[$inst getMaster] getName]]} continue
    set unit [lindex [split [$inst getName] .] 0]
    if {$unit ni $spare_control_units} continue
    set box [$inst getBBox]
    puts $file [format "%s %.3f %.3f" [$inst getName] [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    incr controls
}
close $file
if {$controls == 0} { error "no control registers of $spare_control_units" }

# An island stands on spare_rows rows, and its planned box leaves a row and
# a few sites over for taps and the snapping of its centre.
set half_width  [expr {[um $island_width] / $spare_rows / 2 + 4 * [um $site_width]}]
set half_height [expr {($spare_rows / 2.0 + 1) * [um $row_height]}]
set islands_file $flow_dir/reports/spare_islands.txt
puts [exec python3 scripts/spare_islands.py --reach $spare_plan_reach --step $spare_plan_step \
    --half-width $half_width --half-height $half_height --control $control_file --control-reach $spare_plan_reach \
    --control-share $spare_control_share --repeaters-max $spare_repeaters_max \
    $keepout_file $islands_file]

# Row heights, each with its segments, and the spans that fixed cells
# (taps, the gate bank) already take
set row_segments {}
foreach row [$block getRows] { dict lappend row_segments [[$row getBBox] yMin] $row }
set row_ys [lsort -integer [dict keys $row_segments]]
set taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc place_in_row {inst y x} {
    global taken site_width row_segments
    set row ""
    foreach segment [dict get $row_segments $y] {
        if {[[$segment getBBox] xMin] <= $x && $x < [[$segment getBBox] xMax]} { set row $segment }
    }
    if {$row eq ""} { error "no row at ([um $x], [um $y]) for [$inst getName]" }
    set width [[$inst getMaster] getWidth]
    set spans [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
    foreach span $spans {
        lassign $span low high
        if {$x < $high + $site_width && $low < $x + $width + $site_width} { set x [expr {$high + $site_width}] }
    }
    if {$x < [[$row getBBox] xMin] || $x + $width > [[$row getBBox] xMax]} { error "no room for [$inst getName] in row at [um $y]" }
    foreach box $::keepouts {
        lassign $box x0 y0 x1 y1
        if {$x < $x1 && $x0 < $x + $width && $y < $y1 && $y0 < $y + [[$inst getMaster] getHeight]} {
            error "[$inst getName] would stand in a halo or blocked pocket at ([um $x], [um $y])"
        }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend taken $y [list $x [expr {$x + $width}]]
    return [expr {$x + $width + $site_width}]
}

set island 0
set widest 0
set repeaters 0
set fp [open $islands_file]
set centres [split [string trim [read $fp]] \n]
close $fp
foreach centre $centres {
    lassign $centre centre_x centre_y control count
    set prefix [format "spare_%02d" $island]
    incr island

    # The tie cell and its two nets
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set zero [odb::dbNet_create $block ${prefix}_zero]
    set one  [odb::dbNet_create $block ${prefix}_one]
    [$tie findITerm LO] connect $zero
    [$tie findITerm HI] connect $one
    $tie setDoNotTouch 1

    # One cell of each function, every signal input tied; gates are kept
    # from repair, flops are left free for the tree builder.
    set cells [list $tie]
    dict for {function master} $masters {
        set inst [odb::dbInst_create $block $master ${prefix}_$function]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            $iterm connect [expr {[[$iterm getMTerm] getName] in $spare_high_pins ? $one : $zero}]
        }
        if {![string match *df* [$master getName]]} { $inst setDoNotTouch 1 }
        lappend cells $inst
    }
    if {$control eq "control"} {
        for {set index 1} {$index <= $count} {incr index} {
            set suffix [expr {$index == 1 ? "" : $index}]
            set inst [odb::dbInst_create $block $repeater_master ${prefix}_$repeater_function$suffix]
            foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { $iterm connect $zero } }
            $inst setDoNotTouch 1
            lappend cells $inst
            incr repeaters
        }
    }
    $zero setDoNotTouch 1
    $one setDoNotTouch 1

    # Rows around the centre, filled widest cell first, the tie cell alone
    # at the middle of its row
    set nearest 0
    foreach y $row_ys {
        if {abs($y + $row_height / 2 - [dbu $centre_y]) < abs([lindex $row_ys $nearest] + $row_height / 2 - [dbu $centre_y])} {
            set nearest [lsearch -exact $row_ys $y]
        }
    }
    set first [expr {min(max($nearest - $spare_rows / 2, 0), [llength $row_ys] - $spare_rows)}]
    set loads [lrepeat $spare_rows 0]
    set members [lrepeat $spare_rows {}]
    set ordered [lsort -command {apply {{a b} { expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]} }}} [lrange $cells 1 end]]
    foreach inst [concat $ordered [list $tie]] {
        set least 0
        for {set index 1} {$index < $spare_rows} {incr index} {
            if {[lindex $loads $index] < [lindex $loads $least]} { set least $index }
        }
        if {$inst eq $tie} {
            set list [lindex $members $least]
            lset members $least [linsert $list [expr {[llength $list] / 2}] $inst]
        } else {
            lset members $least [concat [lindex $members $least] [list $inst]]
        }
        lset loads $least [expr {[lindex $loads $least] + [[$inst getMaster] getWidth] + $site_width}]
    }
    for {set index 0} {$index < $spare_rows} {incr index} {
        set y [lindex $row_ys [expr {$first + $index}]]
        set x [expr {[dbu $centre_x] - [lindex $loads $index] / 2}]
        set x [expr {[$core xMin] + $site_width * round(($x - [$core xMin]) / double($site_width))}]
        # A row that runs into the end of its segment starts further west.
        set kept $taken
        for {set try 0} {1} {incr try} {
            if {![catch { set next $x; foreach inst [lindex $members $index] { set next [place_in_row $inst $y $next] } } message]} break
            if {$try == 10} { error $message }
            set taken $kept
            set x [expr {$x - 10 * $site_width}]
        }
    }

    # The plan reach leaves the rest of the spare distance to the island.
    set extent 0
    foreach inst $cells {
        lassign [lmap value [list [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}] [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]] { um $value }] x y
        set extent [expr {max($extent, abs($x - $centre_x) + abs($y - $centre_y))}]
    }
    set widest [expr {max($widest, $extent)}]
}
puts [format "Spare cells: %d islands of %d cells and %d repeaters, each within %.1f um of its centre" $island [expr {[dict size $masters] + 1}] $repeaters $widest]
if {$widest > $spare_reach - $spare_plan_reach} {
    puts [format "Islands spread past the %.1f um that the plan reach leaves, so the spare check measures every cell" [expr {$spare_reach - $spare_plan_reach}]]
}
