# ----------------------------------------------------------------------------
# cts.tcl    clock trunks, leaf trees and timing repair
# ----------------------------------------------------------------------------

source flow/settings.tcl
load_design $flow_dir/place.odb 1
set block [ord::get_db_block]

read_sdc constraints/dwelltrack_func.sdc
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

proc inst_location {inst} {
    set box [$inst getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Moves a point out of every macro and its halo, to the nearest free edge,
# and into the core.
proc clear_point {point} {
    global keepouts core_x0 core_y0 core_x1 core_y1
    lassign $point x y
    for {set round 0} {$round < 3} {incr round} {
        foreach box $keepouts {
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
    list $x $y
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

proc loads_of {net} {
    lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
}

proc is_macro_pin {iterm} { [[$iterm getInst] getMaster] isBlock }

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

# Splits flop clock pins into groups of at most tap_sinks pins and tap_span
# half perimeter.
proc cluster_pins {iterms} {
    global tap_sinks tap_span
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
    [ord::get_db_block] findInst [get_name $inst]
}

# A buffer with a new net of its own on its output and nothing on its input
proc free_buffer {cell point name} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    $inst setLocation [dbu [lindex $point 0]] [dbu [lindex $point 1]]
    $inst setPlacementStatus PLACED
    [$inst findITerm X] connect [odb::dbNet_create $block ${name}_clk]
    return $inst
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getNet] } }
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] { if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { return $iterm } }
}

# Builds a chain of count buffers from a trunk point to the loads, the last
# one at the target, and hangs it on the point's net. Answers the buffers
# from the first to the tap. With near set, the first buffer stands beside
# the point, so that a head that drives several chains drives short wires
# only.
proc build_chain {name from from_net target iterms count {near 0}} {
    global trunk_cell
    set path [trunk_path $from $target]
    set length [path_length $path]
    set loads $iterms
    set chain {}
    if {$near} { incr count }
    for {set k $count} {$k >= 1} {incr k -1} {
        if {$near && $k == 1} {
            set point [clear_point [point_along $path [expr {min(30.0, $length)}]]]
        } else {
            set share [expr {$near ? ($k - 1) / double($count - 1) : $k / double($count)}]
            set point [clear_point [point_along $path [expr {$length * $share}]]]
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
    set input [input_iterm [lindex $chain 0]]
    if {[$input getNet] ne $from_net} {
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
set trunk_report [open $flow_dir/reports/cts_trunks.txt w]
puts $trunk_report [format "%-34s %-10s %6s %8s %8s %8s %3s" tap clock sinks x y length cells]
foreach {clock gates} $domain_gates {
    set root [dict get $roots $clock]
    lappend trunk_nets [output_net $root]
    set gate_insts [lmap gate $gates { $block findInst $gate.u_icg }]
    set free [lmap iterm [loads_of [output_net $root]] { if {[$iterm getInst] in $gate_insts} continue; set iterm }]
    set bank [inst_location [lindex $gate_insts 0]]

    set branches {}
    if {[llength $free]} {
        set free_buffer [buffer_loads $trunk_cell $free [list [lindex $bank 0] [expr {[lindex $bank 1] + 6}]] ${clock}_free]
        lappend branches [list ${clock}_free $free_buffer]
    }
    foreach gate $gates inst $gate_insts {
        set label [string map {. _} $gate]
        set head [buffer_loads $trunk_cell [loads_of [output_net $inst]] [inst_location $inst] ${label}_head]
        lappend trunk_nets [output_net $inst]
        lappend branches [list $label $head]
    }

    set taps {}
    foreach branch $branches {
        lassign $branch label source
        lappend trunk_nets [output_net $source]
        set iterms [loads_of [output_net $source]]
        set groups {}
        foreach iterm $iterms {
            if {[is_macro_pin $iterm]} { lappend groups [list [location $iterm] [list $iterm]] }
        }
        set flops [lmap iterm $iterms { if {[is_macro_pin $iterm]} continue; set iterm }]
        if {[llength $flops]} { set groups [concat $groups [cluster_pins $flops]] }
        foreach group $groups {
            lassign $group centre members
            lappend taps [list $label [clear_point $centre] $members]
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
        set groups [small_groups $targets $trunk_fanout]
        foreach group $groups {
            lassign $group centre members
            set from [inst_location $source]
            set from_net [output_net $source]
            if {[llength $members] > 1} {
                set hub_point [clear_point $centre]
                set distance [path_length [trunk_path $from $hub_point]]
                set chain [build_chain ${label}_hub$index $from $from_net $hub_point {} \
                               [expr {max(1, int(ceil($distance / $trunk_step)))}] [expr {[llength $groups] > 2}]]
                foreach inst $chain { lappend trunk_nets [output_net $inst] }
                set from [inst_location [lindex $chain end]]
                set from_net [output_net [lindex $chain end]]
            }
            foreach member $members {
                lassign [lindex $branch_taps $member] label target iterms
                set distance [path_length [trunk_path $from $target]]
                set chain [build_chain ${label}_tap$index $from $from_net $target $iterms \
                               [expr {max(1, int(ceil($distance / $trunk_step)))}]]
                foreach inst [lrange $chain 0 end-1] { lappend trunk_nets [output_net $inst] }
                set tap_net [output_net [lindex $chain end]]
                lappend tap_nets $tap_net
                dict set tap_clock [$tap_net getName] $clock
                puts $trunk_report [format "%-34s %-10s %6d %8.1f %8.1f %8.1f %3d" [$tap_net getName] $clock [llength $iterms] {*}$target $distance [llength $chain]]
                incr index
            }
        }
    }
    puts "$clock: [llength $taps] taps"
}
close $trunk_report

# Trunk nets get double width and spacing, and keep to met4 and met5.
create_ndr -name trunk -width *2 -spacing *2
foreach net $trunk_nets { assign_ndr -ndr trunk -net [$net getName] }
set_routing_layers -signal $min_layer-$max_layer -clock met4-$max_layer

detailed_placement

# ============================================================================
# Leaf trees
# ============================================================================

# The builder works only below the taps, so the trunks stay as placed.
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [lmap net $tap_nets { $net getName }] -buf_list $leaf_cells \
    -apply_ndr none {*}$cts_options
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement

# ============================================================================
# Balance
# ============================================================================

# Register and SRAM clock pins below a net
proc sink_pins {net} {
    set pins {}
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {__se?df} [$master getName]]} {
            lappend pins $iterm
        } elseif {[regexp {clkbuf|clkinv|__buf|__inv} [$master getName]]} {
            set pins [concat $pins [sink_pins [output_net $inst]]]
        }
    }
    return $pins
}

# Latest arrival among the pins, which is that of ss
proc latest {iterms} {
    tcl::mathfunc::max {*}[lmap iterm $iterms { get_property [sta::db_to_sta_pin $iterm] arrival_max_rise }]
}

# Taps that come early get a chain of delay buffers ahead of their tap
# buffer, as many as fit their lag behind the latest tap of the domain at
# the start. A few rounds take up what the first one misjudged.
set tap_sinks_of {}
foreach net $tap_nets { dict set tap_sinks_of [$net getName] [sink_pins $net] }
set targets {}
for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set added 0
    foreach {clock gates} $domain_gates {
        set arrivals {}
        foreach net $tap_nets {
            if {[dict get $tap_clock [$net getName]] ne $clock} continue
            dict set arrivals [$net getName] [latest [dict get $tap_sinks_of [$net getName]]]
        }
        if {!$round} { dict set targets $clock [tcl::mathfunc::max {*}[dict values $arrivals]] }
        set target [dict get $targets $clock]
        puts [format "Balance round %d, %s: taps from %.3f to %.3f ns, aim %.3f ns" $round $clock \
            [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] $target]
        dict for {name arrival} $arrivals {
            set count [expr {int(floor(($target - $arrival - $balance_step / 2) / $delay_unit))}]
            foreach iterm [[$block findNet $name] getITerms] { if {[$iterm isOutputSignal]} { set tap_buffer [$iterm getInst] } }
            for {set k 0} {$k < $count} {incr k} {
                set tap_buffer [buffer_loads $delay_cell [list [input_iterm $tap_buffer]] [inst_location $tap_buffer] ${name}_delay]
                incr added
            }
        }
    }
    if {!$added} break
    detailed_placement
}

# ============================================================================
# Timing repair
# ============================================================================

# Port budgets now count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc constraints/dwelltrack_func.sdc
unset_case_analysis [get_ports $scan_enable]
estimate_parasitics -placement

# The test mode net is constant under case analysis, which repair_design
# skips, yet sign-off holds its slew to the limit. It is freed for the
# slew repair alone.
unset_case_analysis [get_ports $test_mode]
repair_design
set_case_analysis 0 [get_ports $test_mode]
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
check_supplies cts

# ============================================================================
# Reports
# ============================================================================

set_case_analysis 0 [get_ports $scan_enable]
estimate_parasitics -placement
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
