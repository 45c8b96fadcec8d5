# ----------------------------------------------------------------------------
# route.tcl    global and detailed routing with repair
# ----------------------------------------------------------------------------

source flow/settings.tcl
load_design $flow_dir/cts.odb 1
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports $scan_enable]
set_placement_padding -masters $tie_cell -left 1 -right 1

# ============================================================================
# SRAM input buffers
# ============================================================================

# An SRAM input whose driver is far away gets a buffer of its own just
# outside the halo. Without it the long wire reaches the pin over the
# macro on met5, and the via4 cut onto the pin breaks the antenna rule
# where no diode can stand within the halo.
proc pin_side_point {iterm} {
    global macro_halo
    set box [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] found x y
    set gaps [list [list [expr {$x - [$box xMin]}] w] [list [expr {[$box xMax] - $x}] e] \
                   [list [expr {$y - [$box yMin]}] s] [list [expr {[$box yMax] - $y}] n]]
    set side [lindex [lsort -integer -index 0 $gaps] 0 1]
    set reach [dbu [expr {$macro_halo + 4}]]
    switch $side {
        w { set x [expr {[$box xMin] - $reach}] }
        e { set x [expr {[$box xMax] + $reach}] }
        s { set y [expr {[$box yMin] - $reach}] }
        n { set y [expr {[$box yMax] + $reach}] }
    }
    list [um $x] [um $y]
}

set buffered 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
        if {[string match clk* [[$iterm getMTerm] getName]]} continue
        set driver ""
        foreach other [[$iterm getNet] getITerms] { if {[$other isOutputSignal]} { set driver $other } }
        if {$driver eq ""} continue
        lassign [$iterm getAvgXY] found px py
        lassign [$driver getAvgXY] found dx dy
        if {[um [expr {abs($px - $dx) + abs($py - $dy)}]] < $pin_buffer_reach} continue
        insert_buffer -buffer_cell $pin_buffer_cell -load_pins [list [sta::db_to_sta_pin $iterm]] \
            -location [pin_side_point $iterm] -buffer_name sram_in -net_name sram_in
        incr buffered
    }
}
puts "Buffered $buffered far SRAM inputs"
detailed_placement

# ============================================================================
# Global route
# ============================================================================

set_routing_layers -signal $min_layer-$max_layer -clock met4-$max_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# The default early end left a few gcell edges over the adjusted capacity.
global_route -congestion_report_file $flow_dir/reports/route_congestion.rpt -congestion_iterations 100 -verbose

# ============================================================================
# Repair on global routes
# ============================================================================

estimate_parasitics -global_routing
global_route -start_incremental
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
global_route -end_incremental

# ============================================================================
# Antennas
# ============================================================================

# Diodes alone, since a repeater on a balanced clock net would put its
# branch late.
repair_antennas $diode_cell -ratio_margin $antenna_margin -diode_only
detailed_placement
check_placement -verbose -report_file_name $flow_dir/reports/route_legality.txt
global_connect

# ============================================================================
# Detailed route
# ============================================================================

detailed_route -output_drc $flow_dir/reports/route_drc.rpt \
    -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1

# ============================================================================
# Tap balance
# ============================================================================

# The tree stage balances the taps on a global route, which misjudged some
# of them by up to 0.27 ns against the routed layout. The taps are timed
# again on the routed layout, extracted with the rules of the ss sign-off.
# A tap that now comes late gives back delay cells that the tree stage put
# ahead of its tap cell, down to the latest tap that has none to give, and
# early taps take more; the router then finishes the touched nets. A delay
# cell adds about 0.3 ns here, and no tap may end more than
# routed_overshoot past the aim.
#
# The tree stage sized trunk cells down on its estimate, and some of those
# taps end up to 0.1 ns past every full-size tap once routed. A late tap
# with no delay cell to give takes back the size of its trunk cells
# instead, from the tap cell up, so that only taps at full size set the aim.

# Delay cells ahead of a tap cell, nearest first
proc delay_cells {tap_cell} {
    set cells {}
    set inst $tap_cell
    while 1 {
        set driver [driver_of [[input_iterm $inst] getNet]]
        if {$driver eq "" || [[$driver getMaster] getName] ne $::delay_cell || ![string match *_delay* [$driver getName]]} break
        lappend cells $driver
        set inst $driver
    }
    return $cells
}

# Trunk cells below full size on the way from a gate or root to a tap
# cell, nearest first
proc small_cells {tap_cell} {
    set cells {}
    set inst $tap_cell
    while {$inst ne "" && ![is_clock_gate $inst]} {
        set master [[$inst getMaster] getName]
        if {$master in $::trunk_sizes && $master ne $::trunk_cell} { lappend cells $inst }
        set input [input_iterm $inst]
        if {$input eq ""} break
        set inst [driver_of [$input getNet]]
    }
    return $cells
}

proc tap_arrival {inst} { latest [sink_pins [output_net $inst]] }

# Arrival of a tap with its trunk cells at full size, which are then put back
proc full_size_arrival {inst} {
    set cells [small_cells $inst]
    set masters [lmap cell $cells { [$cell getMaster] getName }]
    foreach cell $cells { replace_cell $cell $::trunk_cell }
    set arrival [tap_arrival $inst]
    foreach cell $cells master $masters { replace_cell $cell $master }
    return $arrival
}

# Takes a delay cell out and joins its loads to its input net.
proc remove_delay {inst} {
    set input [[input_iterm $inst] getNet]
    set output [output_net $inst]
    foreach iterm [loads_of $output] {
        $iterm disconnect
        $iterm connect $input
    }
    if {[$input getWire] ne "NULL"} { odb::dbWire_destroy [$input getWire] }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

set balance_report [open $flow_dir/reports/route_balance.txt w]
puts $balance_report [format "%-8s %-6s %-40s %9s %7s" clock round "tap cell" "ns" change]
set upsized {}
for {set round 0} {$round < 3} {incr round} {
    extract_parasitics -ext_model_file $slow_rules
    write_spef $flow_dir/route_balance.spef
    read_spef $flow_dir/route_balance.spef
    set changes {}
    set resized {}
    foreach {clock gates} $domain_gates {
        set arrivals {}
        set fastest {}
        foreach tap [tap_drivers] {
            lassign $tap inst tap_clock
            if {$tap_clock ne $clock} continue
            set arrival [tap_arrival $inst]
            dict set arrivals [$inst getName] $arrival
            set delays [llength [delay_cells $inst]]
            if {$delays} {
                dict set fastest [$inst getName] [expr {$arrival - $delays * $routed_delay_unit}]
            } else {
                dict set fastest [$inst getName] [full_size_arrival $inst]
            }
        }
        set latest_tap [tcl::mathfunc::max {*}[dict values $arrivals]]
        set aim [expr {min($latest_tap, [tcl::mathfunc::max {*}[dict values $fastest]])}]
        puts [format "Routed balance round %d, %s: taps from %.3f to %.3f ns, aim %.3f ns" $round $clock \
            [tcl::mathfunc::min {*}[dict values $arrivals]] $latest_tap $aim]
        dict for {name arrival} $arrivals {
            set inst [$block findInst $name]
            set delays [llength [delay_cells $inst]]
            set sizes 0
            if {$arrival > $aim + $routed_overshoot && !$delays} {
                foreach cell [small_cells $inst] {
                    dict set upsized [$cell getName] [[$cell getMaster] getName]
                    replace_cell $cell $trunk_cell
                    lappend resized $cell
                    incr sizes
                    if {[tap_arrival $inst] <= $aim + $routed_overshoot} break
                }
                set count 0
            } elseif {$arrival > $aim + $routed_overshoot} {
                set count [expr {-min($delays, int(ceil(($arrival - $aim - $routed_overshoot) / $routed_delay_unit)))}]
            } else {
                set count [expr {max(0, int(floor(($aim - $arrival + $routed_overshoot) / $routed_delay_unit)))}]
            }
            puts $balance_report [format "%-8s %-6d %-40s %9.3f %+7d %s" $clock $round $name $arrival $count \
                [expr {$sizes ? "$sizes upsized" : ""}]]
            if {$count} { dict set changes $name $count }
        }
    }
    if {![dict size $changes] && ![llength $resized]} break
    global_route -start_incremental
    foreach cell $resized {
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
    dict for {name count} $changes {
        set tap_cell [$block findInst $name]
        for {set k 0} {$k < $count} {incr k} {
            insert_buffer -buffer_cell $delay_cell -load_pins [list [sta::db_to_sta_pin [input_iterm $tap_cell]]] \
                -location [inst_location $tap_cell] -buffer_name [regsub -all {[^A-Za-z0-9_]} $name _]_delay -net_name [regsub -all {[^A-Za-z0-9_]} $name _]_delay
        }
        foreach inst [lrange [delay_cells $tap_cell] 0 [expr {-$count - 1}]] { remove_delay $inst }
    }
    detailed_placement
    global_route -end_incremental
    global_connect
    detailed_route -output_drc $flow_dir/reports/route_drc.rpt \
        -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
}
close $balance_report
puts "Routed balance: [dict size $upsized] trunk cells back at full size"
file delete $flow_dir/route_balance.spef
check_antennas -report_file $flow_dir/reports/route_antennas.txt

write_db  $flow_dir/route.odb
write_def $flow_dir/route.def

# ============================================================================
# Reports
# ============================================================================

set_case_analysis 0 [get_ports $scan_enable]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/route.spef
read_spef $flow_dir/route.spef
foreach corner {ss ff} {
    puts [format "Routed %s: setup worst %.3f ns, tns %.3f ns; hold worst %.3f ns, tns %.3f ns" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
source flow/clock_report.tcl
clock_report $flow_dir/reports/route_clocks.txt
report_design_area
