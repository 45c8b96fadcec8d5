# ----------------------------------------------------------------------------
# floorplan.tcl    outline, macros, pins and taps
# ----------------------------------------------------------------------------

source flow/settings.tcl
load_design $synth_dir/$top.v
set db    [ord::get_db]
set block [ord::get_db_block]

# ============================================================================
# Outline
# ============================================================================

# Standard cells count with their scan twins, since scan insertion follows.
set cell_area  0.0
set macro_area 0.0
set halo_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width  [um [$master getWidth]]
    set height [um [$master getHeight]]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $width * $height}]
        set halo_area  [expr {$halo_area + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo)}]
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
        if {$master eq "NULL"} { error "[$inst getName] has no scan twin $twin" }
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# Taps take one cell in every stretch of twice the tap distance along a row,
# and no rows are made under the macros and their halos.
foreach lib [$db getLibs] {
    if {[set found [$lib findSite $site]] ne "NULL"} { set row_site $found }
}
set site_width [um [$row_site getWidth]]
set row_height [um [$row_site getHeight]]
set tap_master [$db findMaster $tap_cell]
set tap_share  [expr {[um [$tap_master getWidth]] / (2.0 * $tap_distance)}]
set core_area_needed [expr {($cell_area + $macro_area - $tap_share * $halo_area) / ($utilization - $tap_share)}]

# The core is as wide as the widest macro row when the outline gives no
# aspect ratio, else as wide as the ratio asks; then as high as the area asks.
proc width_of  {inst} { um [[$inst getMaster] getWidth] }
proc height_of {inst} { um [[$inst getMaster] getHeight] }
proc row_width {names gap} {
    set width [expr {$gap * ([llength $names] - 1)}]
    foreach name $names { set width [expr {$width + [width_of [find_macro $name]]}] }
    return $width
}
# The south row needs its SRAMs, the clock channel, one halo between each
# other pair of neighbours (whose halos then overlap), and a site either
# side, since the middle of the channel snaps to a site.
set south_needed [expr {[row_width $south_row 0.0] + $log_channel + $macro_halo * ([llength $south_row] - 2) + 2 * $site_width}]
if {$aspect_ratio > 0} {
    set core_w [expr {$site_width * round(sqrt($core_area_needed * $aspect_ratio) / $site_width)}]
    set core_h [expr {$row_height * round($core_w / $aspect_ratio / $row_height)}]
} else {
    set north_needed [expr {[row_width $north_row $macro_gap] + $north_lead}]
    set core_w [expr {$site_width * ceil(max($south_needed, $north_needed) / $site_width)}]
    set core_h [expr {$row_height * ceil($core_area_needed / $core_w / $row_height)}]
}

# The margins are whole sites and rows, so the core loses nothing to snapping.
set derived_x0 [expr {$site_width * ceil($core_margin / $site_width)}]
set derived_y0 [expr {$row_height * ceil($core_margin / $row_height)}]

lassign $core_area core_x0 core_y0 core_x1 core_y1
set frozen_w     [expr {$core_x1 - $core_x0}]
set frozen_h     [expr {$core_y1 - $core_y0}]
set frozen_share [expr {($cell_area + $macro_area + $tap_share * ($frozen_w * $frozen_h - $halo_area)) / ($frozen_w * $frozen_h)}]

puts "Outline derivation against the frozen outline"
puts [format "  standard cells with scan twins  %12.0f um2" $cell_area]
puts [format "  macros                          %12.0f um2" $macro_area]
puts [format "  tap share of row area           %12.4f" $tap_share]
puts [format "  core area at %.0f %%               %12.0f um2" [expr {100 * $utilization}] $core_area_needed]
if {$aspect_ratio > 0} {
    puts [format "  derived core at %.2f:1          %8.2f x %.2f um, margins %.2f and %.2f um" \
        $aspect_ratio $core_w $core_h $derived_x0 $derived_y0]
} else {
    puts [format "  south row with halos and channel %8.2f um" $south_needed]
    puts [format "  north row with its gaps          %8.2f um" $north_needed]
    puts [format "  derived core, row width by area  %8.2f x %.2f um, margins %.2f and %.2f um" \
        $core_w $core_h $derived_x0 $derived_y0]
}
puts [format "  die area                        %12.0f um2" [expr {[lindex $die_area 2] * [lindex $die_area 3]}]]
puts [format "  frozen core                     %8.2f x %.2f um at %.2f and %.2f um" $frozen_w $frozen_h $core_x0 $core_y0]
puts [format "  utilization inside the frozen core  %.2f %%, planned %.0f +- %.0f %%" \
    [expr {100 * $frozen_share}] [expr {100 * $utilization}] [expr {100 * $tolerance}]]
if {abs($frozen_share - $utilization) > $tolerance} {
    error [format "the netlist fills %.2f %% of the frozen core, outside %.0f +- %.0f %%" \
        [expr {100 * $frozen_share}] [expr {100 * $utilization}] [expr {100 * $tolerance}]]
}

set core_w $frozen_w
set core_h $frozen_h
initialize_floorplan -site $site -die_area $die_area -core_area $core_area
source $platform/make_tracks.tcl

# ============================================================================
# Macros
# ============================================================================

# Places an SRAM with the lower left corner of its box at x y, in microns.
proc place_sram {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    set box [$inst getBBox]
    $inst setLocation [expr {2 * [dbu $x] - [$box xMin]}] [expr {2 * [dbu $y] - [$box yMin]}]
    $inst setPlacementStatus FIRM
}

# North row in R0, flush with the north edge, centred across the core, or
# flush with the east edge where the outline keeps a lead at the west end
set north_width [row_width $north_row $macro_gap]
if {$north_width + $north_lead > $core_w} { error "the north row needs $north_width um and a lead of $north_lead um, the core is $core_w um wide" }
if {$north_lead > 0} {
    set x [expr {$core_x1 - $north_width}]
} else {
    set x [expr {$core_x0 + $site_width * round(($core_w - $north_width) / 2 / $site_width)}]
}
foreach name $north_row {
    set inst [find_macro $name]
    place_sram $inst $x [expr {$core_y1 - [height_of $inst]}] R0
    set x [expr {$x + [width_of $inst] + $macro_gap}]
}

# South row in MX: the dwell logs either side of the clock channel at the
# middle, lifted for the clk_fab reader below them; the other SRAMs of the
# row flush with the south edge, west and east of them, either macro_gap
# apart or flush with the west and east edges of the core.
set middle  [expr {$core_x0 + $site_width * round($core_w / 2 / $site_width)}]
lassign $log_pair log_a_name log_b_name
set log_a   [find_macro $log_a_name]
set log_b   [find_macro $log_b_name]
set a_index [lsearch $south_row $log_a_name]
set b_index [lsearch $south_row $log_b_name]
if {$a_index < 0 || $b_index != $a_index + 1} { error "the dwell logs must stand side by side in the south row" }
place_sram $log_a [expr {$middle - $log_channel / 2 - [width_of $log_a]}] [expr {$core_y0 + $log_lift}] MX
place_sram $log_b [expr {$middle + $log_channel / 2}] [expr {$core_y0 + $log_lift}] MX
proc south_orient {name} {
    global macro_orients
    expr {[dict exists $macro_orients $name] ? [dict get $macro_orients $name] : "MX"}
}
set west_names [lreverse [lrange $south_row 0 [expr {$a_index - 1}]]]
set east_names [lrange $south_row [expr {$b_index + 1}] end]
set x [um [[$log_a getBBox] xMin]]
foreach name $west_names {
    set inst [find_macro $name]
    set x [expr {$flush_ends && $name eq [lindex $west_names end] ? $core_x0 + [width_of $inst] : $x - $macro_gap}]
    if {$x - [width_of $inst] < $core_x0 - 1e-3} { error "$name does not fit west of the dwell logs" }
    place_sram $inst [expr {$x - [width_of $inst]}] $core_y0 [south_orient $name]
    set x [expr {$x - [width_of $inst]}]
}
set x [um [[$log_b getBBox] xMax]]
foreach name $east_names {
    set inst [find_macro $name]
    set x [expr {$flush_ends && $name eq [lindex $east_names end] ? $core_x1 - [width_of $inst] : $x + $macro_gap}]
    if {$x + [width_of $inst] > $core_x1 + 1e-3} { error "$name does not fit east of the dwell logs" }
    place_sram $inst $x $core_y0 [south_orient $name]
    set x [expr {$x + [width_of $inst]}]
}
foreach west [lrange $south_row 0 end-1] east [lrange $south_row 1 end] {
    set space [um [expr {[[[find_macro $east] getBBox] xMin] - [[[find_macro $west] getBBox] xMax]}]]
    if {$space < $macro_halo - 1e-3} { error "$west and $east stand $space um apart, less than a halo" }
}
set timing [find_macro [lindex $south_row end]]

# Band between the rows
set band_y0 [expr {$core_y0 + $log_lift + [height_of $log_a] + $macro_halo}]
set band_y1 $core_y1
foreach name $north_row { set band_y1 [expr {min($band_y1, $core_y1 - [height_of [find_macro $name]] - $macro_halo)}] }
puts [format "Logic band %.2f um high, from %.2f to %.2f" [expr {$band_y1 - $band_y0}] $band_y0 $band_y1]

# ============================================================================
# Keep-outs
# ============================================================================

foreach name [concat $north_row $south_row] {
    set halo [dbu $macro_halo]
    odb::dbBox_create [find_macro $name] $halo $halo $halo $halo
}

# Soft blockages keep global placement out of the channels between macros,
# whose mouths overflow in routing when filled with logic; repair and clock
# buffers may still be placed there.
proc block_channel {west east} {
    set left  [[$west getBBox] xMax]
    set right [[$east getBBox] xMin]
    set low   [expr {min([[$west getBBox] yMin], [[$east getBBox] yMin])}]
    set high  [expr {max([[$west getBBox] yMax], [[$east getBBox] yMax])}]
    [odb::dbBlockage_create [ord::get_db_block] $left $low $right $high] setSoft
}
foreach west [lrange $north_row 0 end-1] east [lrange $north_row 1 end] {
    block_channel [find_macro $west] [find_macro $east]
}
foreach west [lrange $south_row 0 end-1] east [lrange $south_row 1 end] {
    block_channel [find_macro $west] [find_macro $east]
}

# The rows west and east of the north row, above the band, get soft
# blockages where the outline asks for them, so that global placement puts
# no logic there; taps stay, and buffers may still be placed there.
if {$block_pockets} {
    set north_x0 [um [[[find_macro [lindex $north_row 0]] getBBox] xMin]]
    set north_x1 [um [[[find_macro [lindex $north_row end]] getBBox] xMax]]
    foreach {x0 x1} [list $core_x0 [expr {$north_x0 - $macro_halo}] [expr {$north_x1 + $macro_halo}] $core_x1] {
        if {$x1 - $x0 < 1.0} continue
        [odb::dbBlockage_create $block [dbu $x0] [dbu $band_y1] [dbu $x1] [dbu $core_y1]] setSoft
        puts [format "Pocket blocked from %.2f to %.2f um, above %.2f um" $x0 $x1 $band_y1]
    }
}

# ============================================================================
# Pins
# ============================================================================

proc ports_of {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName]; break }
        }
    }
    if {![llength $names]} { error "no port matches $patterns" }
    return $names
}

set record_y0 [expr {$core_y0 + [height_of $timing] + $macro_halo}]
set record_y1 [expr {$record_y0 + 120.0}]
set edges {south bottom west left east right north top}
foreach {group side patterns} $pin_groups {
    switch $group {
        clocks   { set span "[expr {$middle - 40}]-[expr {$middle + 40}]" }
        scan_in  { set span "[expr {$middle - $scan_pin_span}]-[expr {$middle - 45}]" }
        scan_out { set span "[expr {$middle + 45}]-[expr {$middle + $scan_pin_span}]" }
        samples  { set span "$band_y0-$band_y1" }
        records  { set span "$record_y0-$record_y1" }
        register { set span "[expr {$record_y1 + 20}]-$band_y1" }
        default  { error "no span for pin group $group" }
    }
    set_io_pin_constraint -pin_names [ports_of $patterns] -region "[dict get $edges $side]:$span"
}

# An outline whose chips already hold its pins takes their places from the
# release that set them; the groups above still bound every pin.
if {$pin_file ne ""} {
    source $pin_file
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    # Pins written for another outline move with its channel's middle on
    # the south edge and with its east edge.
    set south_shift 0
    set east_shift  0
    if {[llength $pin_origin]} {
        lassign $pin_origin origin_width origin_middle
        set south_shift [expr {[dbu $middle] - [dbu $origin_middle]}]
        set east_shift  [expr {[dbu [lindex $die_area 2]] - [dbu $origin_width]}]
        puts [format "Pins of %s moved %.2f um on the south edge and %.2f um on the east edge" $pin_file [um $south_shift] [um $east_shift]]
    }
    foreach entry $frozen_pins {
        lassign $entry name layer x0 y0 x1 y1
        if {$y0 == 0} {
            incr x0 $south_shift
            incr x1 $south_shift
        } elseif {[llength $pin_origin] && $x1 == [dbu $origin_width]} {
            incr x0 $east_shift
            incr x1 $east_shift
        }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { error "$pin_file names a pin $name that the netlist lacks" }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
        $bpin setPlacementStatus PLACED
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} { error "pin [$bterm getName] is not in $pin_file" }
    }
} else {
    place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -corner_avoidance 20
}

# ============================================================================
# Taps
# ============================================================================

tapcell -distance $tap_distance -tapcell_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# A tie cell abutting some cells breaks the poly spacing rule npc.2.
set_placement_padding -masters $tie_cell -left 1 -right 1

# ============================================================================
# Checks
# ============================================================================

# Macros lie inside the core, apart from each other, and in R0 or MX
set core [$block getCoreArea]
set macros [concat $north_row $south_row]
foreach name $macros {
    set box [[find_macro $name] getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "$name lies outside the core"
    }
}
foreach first $macros {
    foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
        set a [[find_macro $first] getBBox]
        set b [[find_macro $second] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            error "$first overlaps $second"
        }
    }
}

set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin   [scan_twin [$master getName]]
    if {$twin ne ""} { set master [$db findMaster $twin] }
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "Utilization with taps and scan twins: %.2f %%" [expr {100 * $placed_area / ($core_w * $core_h)}]]

write_db  $flow_dir/floorplan.odb
write_def $flow_dir/floorplan.def
