# ----------------------------------------------------------------------------
# cts.tcl    clock trunks, leaf trees and timing repair
# ----------------------------------------------------------------------------

source flow/settings.tcl
load_design $flow_dir/place.odb 1
set block [ord::get_db_block]

read_sdc $func_sdc
unset_case_analysis [get_ports $scan_enable]
set_placement_padding -masters $tie_cell -left 1 -right 1

# ============================================================================
# Floorplan by query
# ============================================================================

set core    [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# Macro boxes grown by the halo, where no clock cell can stand
set keepouts {}
foreach name [concat $north_row $south_row] {
    set box [[find_macro $name] getBBox]
    lappend keepouts [list [expr {[um [$box xMin]] - $macro_halo}] [expr {[um [$box yMin]] - $macro_halo}] \
                           [expr {[um [$box xMax]] + $macro_halo}] [expr {[um [$box yMax]] + $macro_halo}]]
}

set log_a [find_macro [lindex $log_pair 0]]
set log_b [find_macro [lindex $log_pair 1]]
set channel_x   [um [expr {([[$log_a getBBox] xMax] + [[$log_b getBBox] xMin]) / 2}]]

# Blocked pockets take clock buffers beside SRAM pins but no gates, so a
# gate also keeps out of them; the clock channel between the logs stays open.
set gate_keepouts $keepouts
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] >= [[$log_a getBBox] xMax] && [$box xMax] <= [[$log_b getBBox] xMin]} continue
    lappend gate_keepouts [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set strip_y     [expr {($core_y0 + [um [[$log_a getBBox] yMin]]) / 2}]
set band_bottom [expr {[um [[$log_a getBBox] yMax]] + $macro_halo}]

# ============================================================================
# Geometry
# ============================================================================

proc location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [um $x] [um $y]
}

# Moves a point out of every macro and its halo, or out of the boxes given,
# to the nearest free edge, and into the core.
proc clear_point {point {boxes ""}} {
    global keepouts core_x0 core_y0 core_x1 core_y1
    if {$boxes eq ""} { set boxes $keepouts }
    lassign $point x y
    for {set round 0} {$round < 3} {incr round} {
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
            set moves [list [list [expr {$x - $x0}] [expr {$x0 - 2}] $y] [list [expr {$x1 - $x}] [expr {$x1 + 2}] $y] \
                            [list [expr {$y - $y0}] $x [expr {$y0 - 2}]] [list [expr {$y1 - $y}] $x [expr {$y1 + 2}]]]
            set moves [lmap move $moves {
                lassign $move cost mx my
                if {$mx < $core_x0 + 2 || $mx > $core_x1 - 2 || $my < $core_y0 + 2 || $my > $core_y1 - 2} continue
                set move
            }]
            lassign [lindex [lsort -real -index 0 $moves] 0] cost x y
        }
    }
    if {![inside_boxes $x $y $boxes]} { return [list $x $y] }

    # Boxes that touch can send the point back and forth. It then takes the
    # nearest free point straight out from an edge of any box.
    lassign $point px py
    set best ""
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        foreach candidate [list [list [expr {$x0 - 2}] $py] [list [expr {$x1 + 2}] $py] [list $px [expr {$y0 - 2}]] [list $px [expr {$y1 + 2}]]] {
            lassign $candidate cx cy
            if {$cx < $core_x0 + 2 || $cx > $core_x1 - 2 || $cy < $core_y0 + 2 || $cy > $core_y1 - 2} continue
            if {[inside_boxes $cx $cy $boxes]} continue
            set cost [expr {abs($cx - $px) + abs($cy - $py)}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $cx $cy] }
        }
    }
    if {$best ne ""} { return [lrange $best 1 2] }
    list $x $y
}

proc inside_boxes {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 1 }
    }
    return 0
}

# Length of a segment that lies over macros
proc covered_length {a b} {
    global keepouts
    lassign $a ax ay
    lassign $b bx by
    set covered 0.0
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$ay == $by && $ay > $y0 && $ay < $y1} {
            set covered [expr {$covered + max(0.0, min(max($ax, $bx), $x1) - max(min($ax, $bx), $x0))}]
        } elseif {$ax == $bx && $ax > $x0 && $ax < $x1} {
            set covered [expr {$covered + max(0.0, min(max($ay, $by), $y1) - max(min($ay, $by), $y0))}]
        }
    }
    return $covered
}

# A trunk runs as an L from source to target, turning where it crosses the
# fewest macros.
proc trunk_path {source target} {
    lassign $source sx sy
    lassign $target tx ty
    set best ""
    foreach corner [list [list $tx $sy] [list $sx $ty]] {
        set cost [expr {[covered_length $source $corner] + [covered_length $corner $target]}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost [list $source $corner $target]] }
    }
    lindex $best 1
}

proc path_length {path} {
    set length 0.0
    foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
        set length [expr {$length + abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
    }
    return $length
}

proc point_along {path distance} {
    foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
        lassign $a ax ay
        lassign $b bx by
        set step [expr {abs($bx - $ax) + abs($by - $ay)}]
        if {$distance <= $step && $step > 0} {
            set share [expr {$distance / $step}]
            return [list [expr {$ax + $share * ($bx - $ax)}] [expr {$ay + $share * ($by - $ay)}]]
        }
        set distance [expr {$distance - $step}]
    }
    lindex $path end
}

# ============================================================================
# Sinks
# ============================================================================

# A fine gate below a branch is a tap of its own. It stands beside its
# SRAM's clock pin, or at the middle of its register group.
proc gate_point {inst} {
    set pins [sink_pins [output_net $inst]]
    foreach iterm $pins { if {[is_macro_pin $iterm]} { return [clear_point [location $iterm] $::gate_keepouts] } }
    if {![llength $pins]} { return [inst_location $inst] }
    set points [lmap iterm $pins { location $iterm }]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    clear_point [list $x $y] $::gate_keepouts
}

# k-means on points, seeded along x; answers {centre indexes} groups.
proc kmeans {points count} {
    set sorted [lsort -real -index 0 $points]
    set centres {}
    for {set k 0} {$k < $count} {incr k} {
        lappend centres [lindex $sorted [expr {int(($k + 0.5) * [llength $sorted] / $count)}]]
    }
    for {set round 0} {$round < 20} {incr round} {
        set members [lrepeat $count {}]
        set index 0
        foreach point $points {
            lassign $point x y
            set nearest 0
            set best Inf
            set k 0
            foreach centre $centres {
                set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
                if {$distance < $best} { set best $distance; set nearest $k }
                incr k
            }
            lset members $nearest [concat [lindex $members $nearest] $index]
            incr index
        }
        set centres [lmap group $members centre $centres {
            if {![llength $group]} { set centre } else {
                set sx 0.0
                set sy 0.0
                foreach index $group { set sx [expr {$sx + [lindex $points $index 0]}]; set sy [expr {$sy + [lindex $points $index 1]}] }
                list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
            }
        }]
    }
    set groups {}
    foreach group $members centre $centres { if {[llength $group]} { lappend groups [list $centre $group] } }
    return $groups
}

# k-means groups of at most size points; a group that comes out larger is
# split again on its own.
proc small_groups {points size} {
    set groups {}
    foreach group [kmeans $points [expr {int(ceil([llength $points] / double($size)))}]] {
        lassign $group centre members
        if {[llength $members] <= $size || [llength $members] == [llength $points]} {
            lappend groups $group
            continue
        }
        foreach part [small_groups [lmap index $members { lindex $points $index }] $size] {
            lassign $part part_centre part_members
            lappend groups [list $part_centre [lmap index $part_members { lindex $members $index }]]
        }
    }
    return $groups
}

# The fewest k-means groups of at most size points: where a group comes out
# larger, its points nearest to another group with room move there. A fine
# gate's group of 32 flops spread over 170 um otherwise came out as four
# leaves, whose 0.08 pF slowed the gate by 0.15 ns and set the latest tap.
# Groups that would all be full keep the plain split: the meter ring's 48
# flops in two full leaves left 164 clock pins over 150 ps at tt.
proc fewest_groups {points size} {
    set count [expr {int(ceil([llength $points] / double($size)))}]
    if {[llength $points] == $count * $size} { return [small_groups $points $size] }
    set groups [kmeans $points $count]
    if {[llength $groups] != $count} { return [small_groups $points $size] }
    for {set moves 0} {$moves < [llength $points]} {incr moves} {
        set full -1
        set k 0
        foreach group $groups {
            if {[llength [lindex $group 1]] > $size} { set full $k; break }
            incr k
        }
        if {$full < 0} break
        set best Inf
        foreach index [lindex $groups $full 1] {
            lassign [lindex $points $index] x y
            set k 0
            foreach group $groups {
                if {$k != $full && [llength [lindex $group 1]] < $size} {
                    lassign [lindex $group 0] cx cy
                    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                    if {$distance < $best} { set best $distance; set move [list $index $k] }
                }
                incr k
            }
        }
        if {$best == Inf} { return [small_groups $points $size] }
        lassign $move index target
        lset groups $full 1 [lsearch -all -inline -not -exact [lindex $groups $full 1] $index]
        lset groups $target 1 [concat [lindex $groups $target 1] $index]
    }
    return [lmap group $groups {
        set members [lindex $group 1]
        set sx 0.0
        set sy 0.0
        foreach index $members { set sx [expr {$sx + [lindex $points $index 0]}]; set sy [expr {$sy + [lindex $points $index 1]}] }
        list [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]] $members
    }]
}

# True where a fine gate's leaves, grouped as the leaf step groups them,
# would span more than fine_leaf_span half perimeter
proc wide_leaves {iterms} {
    global fine_leaf_grouping fine_leaf_sinks fine_leaf_span
    if {$fine_leaf_span <= 0} { return 0 }
    set points [lmap iterm $iterms { location $iterm }]
    foreach group [$fine_leaf_grouping $points $fine_leaf_sinks] {
        set xs [lmap index [lindex $group 1] { lindex $points $index 0 }]
        set ys [lmap index [lindex $group 1] { lindex $points $index 1 }]
        if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $fine_leaf_span} {
            return 1
        }
    }
    return 0
}

# Splits flop clock pins into groups of at most tap_sinks pins and tap_span
# half perimeter.
proc cluster_pins {iterms {span ""}} {
    global tap_sinks
    set tap_span [expr {$span eq "" ? $::tap_span : $span}]
    set points [lmap iterm $iterms { location $iterm }]
    set count [expr {max(1, int(ceil([llength $iterms] / double($tap_sinks))))}]
    while 1 {
        set groups [kmeans $points $count]
        set widest 0.0
        foreach group $groups {
            set xs [lmap index [lindex $group 1] { lindex $points $index 0 }]
            set ys [lmap index [lindex $group 1] { lindex $points $index 1 }]
            set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            set widest [expr {max($widest, $span)}]
        }
        if {$widest <= $tap_span || $count >= 12} break
        incr count
    }

    # Where the group count is spent, a pin that stands more than the span
    # from its group's centre gets a tap of its own, so that no leaf
    # tree runs across the core to a lone flop.
    if {$::tap_outliers && $widest > $tap_span} {
        set kept {}
        foreach group $groups {
            lassign $group centre members
            set near {}
            foreach index $members {
                lassign [lindex $points $index] x y
                if {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) > $tap_span} {
                    lappend kept [list [list $x $y] [list $index]]
                } else {
                    lappend near $index
                }
            }
            if {[llength $near]} { lappend kept [list $centre $near] }
        }
        set groups $kept
    }
    lmap group $groups { list [lindex $group 0] [lmap index [lindex $group 1] { lindex $iterms $index }] }
}

# ============================================================================
# Trunk cells
# ============================================================================

proc sta_pins {iterms} { lmap iterm $iterms { sta::db_to_sta_pin $iterm } }

# Inserts a buffer ahead of the given loads at a place in microns and
# answers its database instance.
proc buffer_loads {cell iterms point name} {
    set inst [insert_buffer -buffer_cell $cell -load_pins [sta_pins $iterms] -location $point \
                  -buffer_name $name -net_name $name -load_pins_on_diff_nets]
    set inst [[ord::get_db_block] findInst [get_name $inst]]
    if {$cell eq $::trunk_cell} { lappend ::trunk_buffers $inst }
    return $inst
}

# A buffer with a new net of its own on its output and nothing on its input
proc free_buffer {cell point name} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    $inst setLocation [dbu [lindex $point 0]] [dbu [lindex $point 1]]
    $inst setPlacementStatus PLACED
    [$inst findITerm X] connect [odb::dbNet_create $block ${name}_clk]
    lappend ::trunk_buffers $inst
    return $inst
}

# Builds a chain of count buffers from a trunk point to the loads, the last
# one at the target, and hangs it on the point's net. Answers the buffers
# from the first to the tap. With near set, one more buffer stands beside
# the point, so that a head that drives several chains drives short wires
# only. A chain to a fine gate spreads its buffers over one step more, as
# the gate at the target takes the place of the last buffer, and may have
# none.
proc build_chain {name from from_net target iterms count {near 0} {steps 0}} {
    global trunk_cell
    set path [trunk_path $from $target]
    set length [path_length $path]
    set loads $iterms
    set chain {}
    if {!$steps} { set steps $count }
    for {set k [expr {$count + $near}]} {$k >= 1} {incr k -1} {
        if {$near && $k == 1} {
            set point [clear_point [point_along $path [expr {min(30.0, $length)}]]]
        } else {
            set point [clear_point [point_along $path [expr {$length * ($k - $near) / double($steps)}]]]
        }
        if {[llength $loads]} {
            set inst [buffer_loads $trunk_cell $loads $point ${name}_$k]
        } else {
            set inst [free_buffer $trunk_cell $point ${name}_$k]
            if {[llength $chain]} { [input_iterm [lindex $chain 0]] connect [output_net $inst] }
        }
        set chain [linsert $chain 0 $inst]
        if {[llength $iterms]} { set loads [list [input_iterm $inst]] }
    }
    set inputs [expr {[llength $chain] ? [list [input_iterm [lindex $chain 0]]] : $iterms}]
    foreach input $inputs {
        if {[$input getNet] eq $from_net} continue
        if {[$input getNet] ne "NULL"} { $input disconnect }
        $input connect $from_net
    }
    return $chain
}

# ============================================================================
# Roots and gates
# ============================================================================

# Each clock pin drives one root buffer beside it. The clk_smp gate bank
# stands at the band's south edge already; the clk_cfg gate joins it, and
# the clk_fab gate stands in the channel at the height of the reader strip.
set trunk_buffers {}
set roots {}
foreach {clock gates} $domain_gates {
    set port [$block findBTerm $clock]
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set root [buffer_loads $root_cell [loads_of [$port getNet]] [list $x [expr {$core_y0 + 4}]] ${clock}_root]
    dict set roots $clock $root
}

proc move_gate {name point} {
    set inst [[ord::get_db_block] findInst $name.u_icg]
    if {$inst eq "NULL"} { error "no clock gate $name.u_icg" }
    $inst setLocation [dbu [lindex $point 0]] [dbu [lindex $point 1]]
    $inst setPlacementStatus PLACED
}
move_gate [lindex [dict get $domain_gates clk_cfg] 0] [list [expr {$channel_x + 30}] [expr {$band_bottom + 4}]]
move_gate [lindex [dict get $domain_gates clk_fab] 0] [list [expr {$channel_x + 10}] $strip_y]

# ============================================================================
# Trunks
# ============================================================================

# Free-running sinks of each domain hang on a buffer beside its gates, and
# every branch is split into tap groups: each SRAM pin alone, flops by place.
set trunk_nets {}
set tap_nets   {}
set tap_clock  {}
set fine_gates {}
set trunk_report [open $flow_dir/reports/cts_trunks.txt w]
puts $trunk_report [format "%-34s %-10s %6s %8s %8s %8s %3s" tap clock sinks x y length cells]
foreach {clock gates} $domain_gates {
    set root [dict get $roots $clock]
    lappend trunk_nets [output_net $root]
    set gate_insts [lmap gate $gates { $block findInst $gate.u_icg }]
    set free [lmap iterm [loads_of [output_net $root]] { if {[$iterm getInst] in $gate_insts} continue; set iterm }]
    set bank [inst_location [lindex $gate_insts 0]]

    # Sinks that the outline gives a branch of their own leave the free
    # branch and hang on a head buffer of their own beside the gates.
    set own_sinks {}
    foreach {branch_clock label patterns} $own_branches {
        if {$branch_clock ne $clock} continue
        set own {}
        set rest {}
        foreach iterm $free {
            set name [[$iterm getInst] getName]
            if {[llength [lmap pattern $patterns { if {![string match $pattern $name]} continue; set pattern }]]} {
                lappend own $iterm
            } else {
                lappend rest $iterm
            }
        }
        if {![llength $own]} { error "no sink of $clock matches the branch $label ($patterns)" }
        set free $rest
        lappend own_sinks $label $own
    }

    set branches {}
    if {[llength $free]} {
        set free_buffer [buffer_loads $trunk_cell $free [list [lindex $bank 0] [expr {[lindex $bank 1] + 6}]] ${clock}_free]
        lappend branches [list ${clock}_free $free_buffer]
    }
    foreach {label own} $own_sinks {
        set head [buffer_loads $trunk_cell $own [list [lindex $bank 0] [expr {[lindex $bank 1] + 12}]] ${clock}_$label]
        lappend branches [list ${clock}_$label $head]
        puts "$clock: [llength $own] sinks on the branch $label"
    }
    foreach gate $gates inst $gate_insts {
        set label [string map {. _} $gate]
        set head [buffer_loads $trunk_cell [loads_of [output_net $inst]] [inst_location $inst] ${label}_head]
        lappend trunk_nets [output_net $inst]
        lappend branches [list $label $head]
    }

    # A fine gate whose registers fit one tap becomes that tap, beside its
    # SRAM pin or at the middle of its group. One whose registers need
    # several taps heads a branch of its own: it hangs beside the gate of
    # its branch and takes the place of that branch's head, so that its taps
    # lie no deeper in the trunk than the others.
    set taps {}
    for {set next 0} {$next < [llength $branches]} {incr next} {
        lassign [lindex $branches $next] label source gate_of_branch
        lappend trunk_nets [output_net $source]
        set iterms [loads_of [output_net $source]]
        set flops {}
        foreach iterm $iterms {
            set inst [$iterm getInst]
            if {[is_macro_pin $iterm]} {
                lappend taps [list $label [clear_point [location $iterm]] [list $iterm] {}]
            } elseif {[is_clock_gate $inst]} {
                lappend fine_gates $inst
                set sinks [sink_pins [output_net $inst]]
                # A gate of more registers than its own leaves take gets a tap
                # buffer and the builder's leaves, which keep their slew over
                # fine_tap_span; a smaller gate drives its leaves itself.
                set span [expr {[llength $sinks] > $fine_leaf_sinks * $fine_leaves_max ? $fine_tap_span : $tap_span}]
                if {[llength $sinks] && ![is_macro_pin [lindex $sinks 0]] && [llength [cluster_pins $sinks $span]] > 1} {
                    set feed [[input_iterm $source] getNet]
                    $iterm disconnect
                    $iterm connect $feed
                    set point [inst_location [driver_of $feed]]
                    $inst setLocation [dbu [lindex $point 0]] [dbu [expr {[lindex $point 1] + 3}]]
                    $inst setPlacementStatus PLACED
                    lappend branches [list [regsub -all {[^A-Za-z0-9_]} [$inst getName] _] $inst $inst]
                    continue
                }
                set point [gate_point $inst]
                $inst setLocation [dbu [lindex $point 0]] [dbu [lindex $point 1]]
                $inst setPlacementStatus PLACED
                lappend taps [list $label $point [list $iterm] $inst]
            } else {
                lappend flops $iterm
            }
        }
        if {[llength $flops]} {
            foreach group [cluster_pins $flops] {
                lassign $group centre members
                lappend taps [list $label [clear_point $centre] $members $gate_of_branch]
            }
        }
    }

    # Taps of a branch are grouped by place, at most trunk_fanout a group.
    # A chain runs from the branch's head to a hub at the middle of each
    # group, and the hub drives the group's tap buffers. A group of one tap
    # ends in its tap buffer.
    set index 0
    foreach branch $branches {
        lassign $branch label source
        set branch_taps [lmap tap $taps { if {[lindex $tap 0] ne $label} continue; set tap }]
        set targets [lmap tap $branch_taps { lindex $tap 1 }]

        # An outline may give a domain or a branch fewer taps a hub.
        set fanout $trunk_fanout
        foreach key [list $clock $label] {
            if {[dict exists $hub_fanout $key]} { set fanout [dict get $hub_fanout $key] }
        }
        set groups [small_groups $targets $fanout]
        set hubless [expr {$clock in $hubless_clocks}]

        # A tap of a hubless clock that lies farther than hub_reach from
        # its group's centre takes a chain of its own.
        if {$hubless} {
            set kept {}
            foreach group $groups {
                lassign $group centre members
                set close {}
                foreach member $members {
                    lassign [lindex $targets $member] x y
                    if {[llength $members] > 1 && abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) > $hub_reach} {
                        lappend kept [list [list $x $y] [list $member]]
                    } else {
                        lappend close $member
                    }
                }
                if {![llength $close]} continue
                set x [expr {[tcl::mathop::+ {*}[lmap member $close { lindex $targets $member 0 }]] / double([llength $close])}]
                set y [expr {[tcl::mathop::+ {*}[lmap member $close { lindex $targets $member 1 }]] / double([llength $close])}]
                lappend kept [list [list $x $y] $close]
            }
            set groups $kept
        }

        # A fine gate at the head of a branch drives only cells beside it,
        # since its drive is too weak for a long wire.
        set near_head [expr {[llength $groups] > 2 || [is_clock_gate $source]}]
        foreach group $groups {
            lassign $group centre members
            set from [inst_location $source]
            set from_net [output_net $source]
            if {[llength $members] > 1} {
                set hub_point [clear_point $centre]
                set distance [path_length [trunk_path $from $hub_point]]
                set count [expr {max(1, int(ceil($distance / $trunk_step)))}]
                # The chain of a hubless group stops one step short of the
                # hub, and its last cell drives the taps, as for a lone tap.
                # A group whose farthest tap lies more than a step from the
                # head keeps one cell half way to its hub. Without it the
                # head's cell drove a chain of two steps to each tap, and
                # in the grade release 1.8's power-word gate came 0.2 ns
                # late.
                if {$hubless} {
                    set cells [expr {$count - 1}]
                    set steps $count
                    set farthest [tcl::mathfunc::max {*}[lmap member $members { path_length [trunk_path $from [lindex $targets $member]] }]]
                    if {$cells == 0 && $farthest > $trunk_step} {
                        set cells 1
                        set steps 2
                    }
                    set chain [build_chain ${label}_hub$index $from $from_net $hub_point {} $cells $near_head $steps]
                } else {
                    set chain [build_chain ${label}_hub$index $from $from_net $hub_point {} $count $near_head]
                }
                foreach inst $chain { lappend trunk_nets [output_net $inst] }
                if {[llength $chain]} {
                    set from [inst_location [lindex $chain end]]
                    set from_net [output_net [lindex $chain end]]
                }
            }
            # A lone tap starts with a cell beside the head too, so that the
            # head never drives a long wire of its own.
            set near [expr {[llength $members] == 1 && $near_head}]
            foreach member $members {
                lassign [lindex $branch_taps $member] label target iterms gate
                set distance [path_length [trunk_path $from $target]]
                set count [expr {max(1, int(ceil($distance / $trunk_step)))}]
                if {$gate ne "" && $gate in [lmap iterm $iterms { $iterm getInst }]} {
                    set chain [build_chain ${label}_tap$index $from $from_net $target $iterms [expr {$count - 1}] $near $count]
                    foreach inst $chain { lappend trunk_nets [output_net $inst] }
                    set tap_net [output_net $gate]
                    set tap_name [$gate getName]
                    set sinks [llength [sink_pins $tap_net]]

                    # A gate of more registers than its own leaves can take,
                    # or whose leaves would span more than fine_leaf_span,
                    # drives a tap buffer beside it instead, in place of the
                    # balance delay that the tap would otherwise get.
                    if {![is_macro_pin [lindex [loads_of $tap_net] 0]]
                        && ($sinks > $fine_leaf_sinks * $fine_leaves_max || [wide_leaves [sink_pins $tap_net]])} {
                        lappend trunk_nets $tap_net
                        set tap_net [output_net [buffer_loads $trunk_cell [loads_of $tap_net] [inst_location $gate] ${label}_tap$index]]
                    }
                } else {
                    set chain [build_chain ${label}_tap$index $from $from_net $target $iterms $count $near]
                    foreach inst [lrange $chain 0 end-1] { lappend trunk_nets [output_net $inst] }
                    set tap_net [output_net [lindex $chain end]]
                    set tap_name [$tap_net getName]
                    set sinks [llength $iterms]
                }
                lappend tap_nets $tap_net
                dict set tap_clock [$tap_net getName] $clock
                puts $trunk_report [format "%-34s %-10s %6d %8.1f %8.1f %8.1f %3d" $tap_name $clock $sinks {*}$target $distance $count]
                incr index
            }
        }
    }
    puts "$clock: [llength $taps] taps"
}
close $trunk_report

# Trunk nets get double width and spacing, and keep to met4 and met5.
create_ndr -name trunk -spacing *2
foreach net $trunk_nets { assign_ndr -ndr trunk -net [$net getName] }
set_routing_layers -signal $min_layer-$max_layer -clock met4-$max_layer

detailed_placement

# ============================================================================
# Leaf trees
# ============================================================================

# The builder works only below the taps, so the trunks stay as placed.
# A fine gate that is a tap of registers drives its leaves itself, one at
# the middle of each cluster of fine_leaf_sinks registers, since the
# builder put a root buffer between the gate and the leaves.
set gate_taps {}
foreach net $tap_nets {
    set driver [driver_of $net]
    if {[is_clock_gate $driver] && ![llength [lmap iterm [loads_of $net] { if {![is_macro_pin $iterm]} continue; set iterm }]]} {
        lappend gate_taps $net
    }
}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [lmap net $tap_nets { if {$net in $gate_taps} continue; $net getName }] -buf_list $leaf_cells \
    -apply_ndr none {*}$leaf_options {*}$cts_options
set_placement_padding -masters $tie_cell -left 1 -right 1

foreach net $gate_taps {
    set registers [loads_of $net]
    set index 0
    foreach group [$fine_leaf_grouping [lmap iterm $registers { location $iterm }] $fine_leaf_sinks] {
        lassign $group centre members
        buffer_loads $fine_leaf_cell [lmap member $members { lindex $registers $member }] [clear_point $centre] \
            [$net getName]_leaf$index
        incr index
    }
}

# ============================================================================
# Wire estimates
# ============================================================================

# The trunk runs on met4 and met5 at double width, which a placement
# estimate takes on the clock layer. Trunk sizes and balance are timed on a
# global route instead, and the routing stage balances the taps once more on
# the extracted layout.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

proc route_estimate {} {
    global_route -congestion_iterations 100
    estimate_parasitics -global_routing
}

# ============================================================================
# Leaves behind fine gates
# ============================================================================

proc drive_of {inst} {
    if {[regexp {_([0-9]+)$} [[$inst getMaster] getName] -> drive]} { return $drive }
    return 0
}

# A later metal fix hangs a spare flop on the nearest leaf of its group, and
# only a leaf of drive 8 or more keeps the clock slew under 0.4 ns with it.
# Weaker leaves are upsized, and a gate that drives registers itself gets a
# leaf buffer.
set upsized 0
foreach gate $fine_gates {
    set queue [list [output_net $gate]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set registers {}
        foreach iterm [loads_of $net] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[regexp {clkbuf|clkinv|__buf|__inv} $master]} {
                lappend queue [output_net [$iterm getInst]]
            } elseif {[regexp {__se?df} $master]} {
                lappend registers $iterm
            }
        }
        if {![llength $registers]} continue
        set driver [driver_of $net]
        if {$driver eq $gate} {
            set points [lmap iterm $registers { location $iterm }]
            set centre [list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
                             [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]]
            buffer_loads $fine_leaf_cell $registers $centre [$net getName]_leaf
            incr upsized
        } elseif {[drive_of $driver] < 8} {
            replace_cell $driver $fine_leaf_cell
            incr upsized
        }
    }
}
puts "Fine gates: [llength $fine_gates], $upsized leaves given drive 8"
detailed_placement

# ============================================================================
# Trunk sizes
# ============================================================================

# Tap nets below a trunk net, through trunk cells and gates
proc taps_below {net} {
    if {[dict exists $::tap_clock [$net getName]]} { return [list [$net getName]] }
    set taps {}
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {$inst in $::trunk_buffers || [is_clock_gate $inst]} { lappend taps {*}[taps_below [output_net $inst]] }
    }
    return $taps
}

# The latest sink of each tap stands for it, since a trunk cell moves every
# sink of a tap alike. The latest tap of each domain sets its aim.
route_estimate
set probes {}
set targets {}
set natural {}
foreach net $tap_nets {
    set latest_pin ""
    foreach iterm [sink_pins $net] {
        set arrival [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
        if {$latest_pin eq "" || $arrival > $latest_arrival} {
            set latest_pin [sta::db_to_sta_pin $iterm]
            set latest_arrival $arrival
        }
    }
    dict set probes [$net getName] $latest_pin
    set clock [dict get $tap_clock [$net getName]]
    if {![dict exists $targets $clock] || $latest_arrival > [dict get $targets $clock]} { dict set targets $clock $latest_arrival }
    lappend natural [list $latest_arrival [$net getName] [[driver_of $net] getName]]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $natural] 0 9] {
    puts [format "Latest tap before sizing: %.3f ns %s (%s)" {*}$entry]
}

# A trunk cell takes the smallest size that keeps the edge at its loads
# within trunk_slew at ss and leaves every tap below it no later than the
# aim of its domain, so that smaller cells take the place of balance delay
# where taps have time to spare. The time to spare is judged with
# size_margin in hand, since the routed layout moved taps of smaller trunk
# cells by up to 0.2 ns. A tap cell that the leaf builder left to drive
# registers itself is held to the rules of a leaf.
set resized {}
foreach inst $trunk_buffers {
    set taps [taps_below [output_net $inst]]
    if {![llength $taps]} continue
    set aim [dict get $targets [dict get $tap_clock [lindex $taps 0]]]
    set pins [lmap tap $taps { dict get $probes $tap }]
    set iterms [loads_of [output_net $inst]]
    set loads [sta_pins $iterms]
    set sizes $trunk_sizes
    set slew_limit $trunk_slew
    if {[llength [lsearch -all -inline -regexp [lmap iterm $iterms { [[$iterm getInst] getMaster] getName }] {__se?df}]]} {
        set sizes [lrange $trunk_sizes [lsearch -exact $trunk_sizes $fine_leaf_cell] end]
        set slew_limit $leaf_slew
    }
    set original [[$inst getMaster] getName]
    set fitted ""
    foreach cell $sizes {
        replace_cell $inst $cell
        if {$cell eq $original} { set fitted $cell; break }
        set slew [tcl::mathfunc::max {*}[lmap pin $loads { get_property $pin slew_max }]]
        set arrival [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin arrival_max_rise }]]
        if {$slew <= $slew_limit && $arrival <= $aim - $size_margin} { set fitted $cell; break }
    }
    if {$fitted eq ""} { replace_cell $inst $original }
    dict incr resized [[$inst getMaster] getName]
}
puts "Trunk cells: [join [lmap {cell count} $resized { format "%d %s" $count [regsub {.*__} $cell {}] }] {, }]"
detailed_placement

# ============================================================================
# Balance
# ============================================================================

# Taps that come early get a chain of delay buffers ahead of their tap
# buffer, as many as fit their lag behind the latest tap of the domain at
# the start. A few rounds take up what the first one misjudged.
set tap_sinks_of {}
foreach net $tap_nets { dict set tap_sinks_of [$net getName] [sink_pins $net] }
set first_arrival {}
set last_arrival {}
set delays {}
for {set round 0} {$round < 4} {incr round} {
    route_estimate
    set added 0
    foreach {clock gates} $domain_gates {
        set arrivals {}
        foreach net $tap_nets {
            if {[dict get $tap_clock [$net getName]] ne $clock} continue
            dict set arrivals [$net getName] [latest [dict get $tap_sinks_of [$net getName]]]
        }
        set target [dict get $targets $clock]
        set order [lsort -real -stride 2 -index 1 $arrivals]
        puts [format "Balance round %d, %s: taps from %.3f to %.3f ns (%s), aim %.3f ns" $round $clock \
            [lindex $order 1] [lindex $order end] [lindex $order end-1] $target]
        dict for {name arrival} $arrivals {
            if {!$round} { dict set first_arrival $name $arrival }
            dict set last_arrival $name $arrival
            set count [expr {int(floor(($target - $arrival - $balance_step / 2) / $delay_unit))}]
            set tap_buffer [driver_of [$block findNet $name]]
            for {set k 0} {$k < $count} {incr k} {
                set tap_buffer [buffer_loads $delay_cell [list [input_iterm $tap_buffer]] [inst_location $tap_buffer] [regsub -all {[^A-Za-z0-9_]} $name _]_delay]
                dict incr delays $name
                incr added
            }
        }
    }
    if {!$added} break
    detailed_placement
}

# The routing stage balances the taps again on the routed layout.
foreach net $tap_nets {
    odb::dbStringProperty_create [driver_of $net] clock_tap [dict get $tap_clock [$net getName]]
}

set out [open $flow_dir/reports/cts_taps.txt w]
puts $out [format "%-36s %-8s %-34s %9s %7s %9s" tap clock driver "first ns" delays "last ns"]
foreach {name arrival} [lsort -real -decreasing -stride 2 -index 1 $first_arrival] {
    puts $out [format "%-36s %-8s %-34s %9.3f %7d %9.3f" $name [dict get $tap_clock $name] \
        [[driver_of [$block findNet $name]] getName] $arrival [expr {[dict exists $delays $name] ? [dict get $delays $name] : 0}] \
        [dict get $last_arrival $name]]
}
close $out

# ============================================================================
# Timing repair
# ============================================================================

# Port budgets now count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports $scan_enable]
estimate_parasitics -placement

# The test mode net is constant under case analysis, which repair_design
# skips, yet sign-off holds its slew to the limit. It is freed for the
# slew repair alone.
unset_case_analysis [get_ports $test_mode]
repair_design
set_case_analysis 0 [get_ports $test_mode]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
move_out_of_fences
global_connect
check_supplies cts

# ============================================================================
# Reports
# ============================================================================

set_case_analysis 0 [get_ports $scan_enable]
route_estimate
source flow/clock_report.tcl
clock_report $flow_dir/reports/cts_clocks.txt

set timing $flow_dir/reports/cts_timing.txt
file delete $timing
foreach corner {ss ff} {
    puts [format "Tree %s: setup worst %.3f ns, tns %.3f ns; hold worst %.3f ns, tns %.3f ns" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -corner ss -group_path_count 3 -format full_clock_expanded -digits 3 >> $timing
report_checks -path_delay min -corner ff -group_path_count 3 -format full_clock_expanded -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_design_area

write_db  $flow_dir/cts.odb
write_def $flow_dir/cts.def
write_verilog -remove_cells [list $tap_cell] $flow_dir/cts.v
