# ----------------------------------------------------------------------------
# eco.tcl    last repairs on the routed database
# ----------------------------------------------------------------------------

source flow/settings.tcl
load_design $flow_dir/recover.odb 1
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports $scan_enable]

# The stage repairs every data transition over eco_transition, well inside
# the SDC's 0.75 ns, since sign-off saw one compact net 36 % slower than
# this stage's extraction does (0.75 against 0.55 ns). Clock paths keep the
# SDC's limit: held to 0.55 ns too, the repair reshaped the compact leaves
# and clk_smp insertion rose from 3.21 to 3.43 ns.
set_max_transition -data_path $eco_transition [all_clocks]
set_placement_padding -masters $tie_cell -left 1 -right 1
set_routing_layers -signal $min_layer-$max_layer -clock met4-$max_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ============================================================================
# Findings
# ============================================================================

# Timed with the extraction rules of the ss sign-off, as the recovery stage
# is.
proc findings {stage} {
    global flow_dir
    extract_parasitics -ext_model_file $::slow_rules
    write_spef $flow_dir/eco.spef
    read_spef $flow_dir/eco.spef
    set found [dict create]
    foreach corner {ss ff} {
        dict set found setup_$corner [worst_slack -max -corner $corner]
        dict set found hold_$corner  [worst_slack -min -corner $corner]
    }
    with_output_to_variable electrical { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    dict set found electrical [regexp -all -line {VIOLATED} $electrical]
    dict set found antennas [check_antennas -report_file $flow_dir/reports/${stage}_antennas.txt]
    puts "ECO $stage: [dict map {key value} $found { format %.3f $value }]"
    return $found
}

set found [findings before]

# ============================================================================
# Wide leaves
# ============================================================================

# A fine gate's own leaf whose registers span more than eco_leaf_span half
# perimeter is split in two across its longer side, and the second half
# takes a leaf cell of its own at its centre, on the gate's output. The
# router then finishes the gate's net and both leaf nets.
set split {}
if {$eco_leaf_span > 0} {
    global_route -start_incremental
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $fine_leaf_cell} continue
        set gate_net [[input_iterm $inst] getNet]
        set gate [driver_of $gate_net]
        if {$gate eq "" || ![is_clock_gate $gate]} continue
        set leaf_net [output_net $inst]
        set sinks [loads_of $leaf_net]
        if {[llength [lmap iterm $sinks { if {[[[$iterm getInst] getMaster] isSequential]} continue; set iterm }]]} continue
        set points [lmap iterm $sinks { inst_location [$iterm getInst] }]
        set xs [lmap point $points { lindex $point 0 }]
        set ys [lmap point $points { lindex $point 1 }]
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$width + $height <= $eco_leaf_span || [llength $sinks] < 2} continue
        set axis [expr {$width >= $height ? 0 : 1}]
        set order [lsort -real -indices [lmap point $points { lindex $point $axis }]]
        set half [lmap index [lrange $order [expr {[llength $order] / 2}] end] { lindex $sinks $index }]
        set centre_x [expr {[tcl::mathop::+ {*}[lmap iterm $half { lindex [inst_location [$iterm getInst]] 0 }]] / [llength $half]}]
        set centre_y [expr {[tcl::mathop::+ {*}[lmap iterm $half { lindex [inst_location [$iterm getInst]] 1 }]] / [llength $half]}]
        set name [regsub -all {[^A-Za-z0-9_]} [$inst getName] _]_split
        set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $fine_leaf_cell] $name]
        set net [odb::dbNet_create $block ${name}_clock]
        $net setSigType CLOCK
        [input_iterm $leaf] connect $gate_net
        foreach iterm [$leaf getITerms] { if {[$iterm isOutputSignal]} { $iterm connect $net } }
        foreach iterm $half {
            $iterm disconnect
            $iterm connect $net
        }
        $leaf setLocation [dbu $centre_x] [dbu $centre_y]
        $leaf setPlacementStatus PLACED
        foreach touched [list $gate_net $leaf_net] {
            if {[$touched getWire] ne "NULL"} { odb::dbWire_destroy [$touched getWire] }
        }
        lappend split [format "%s (%d registers over %.0f um)" [$inst getName] [llength $sinks] [expr {$width + $height}]]
    }
    detailed_placement
    move_out_of_fences
    global_route -end_incremental
    global_connect
    if {[llength $split]} {
        puts "Wide leaves split: [join $split {, }]"
        detailed_route -output_drc $flow_dir/reports/eco_drc.rpt \
            -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
        set found [findings split]
    }
}

# ============================================================================
# Timing and slew
# ============================================================================

# A round runs only where extracted timing or a limit fails: repairs on
# incremental global routes, legalisation, then the router finishes the
# touched nets.
if {[dict get $found setup_ss] < 0 || [dict get $found hold_ss] < 0 || [dict get $found hold_ff] < 0 || [dict get $found electrical]} {
    global_route -start_incremental
    repair_design -cap_margin $eco_limit_margin
    repair_timing -setup
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    move_out_of_fences
    global_route -end_incremental
    global_connect
    detailed_route -output_drc $flow_dir/reports/eco_drc.rpt \
        -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
    set found [findings timing]
}

# ============================================================================
# Weak drivers
# ============================================================================

# The repair above keeps cells of drive 1 or 2 that end a failing path on a
# long wire, where an edge of 0.6 to 0.7 ns at ss costs twice the delay of a
# larger drive and lengthens the setup time of the register behind. Each
# cell on a failing path whose output edge is slower than weak_edge, and
# each driver of a net over eco_transition, takes the next drive of its
# family, for up to three rounds while setup at ss fails.
set weak_edge 0.40

set drives {}
foreach cell [get_lib_cells */sky130_fd_sc_hd__*] {
    if {[regexp {^(sky130_fd_sc_hd__[a-z0-9]+(?:_[a-z0-9]+)*?)_([0-9]+)$} [get_name $cell] -> family drive]} {
        dict lappend drives $family $drive
    }
}
dict for {family sizes} $drives { dict set drives $family [lsort -integer -unique $sizes] }

proc next_drive {inst} {
    global drives
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} { return "" }
    if {[regexp {clkbuf|clkinv|dlclkp|dly|diode|fill|tap|decap|conb} $master]} { return "" }
    if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+(?:_[a-z0-9]+)*?)_([0-9]+)$} $master -> family drive]} { return "" }
    foreach larger [dict get $drives $family] {
        if {$larger > $drive} { return ${family}_$larger }
    }
    return ""
}

proc weak_drivers {} {
    global weak_edge eco_transition
    set found [dict create]
    foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] <= $weak_edge} continue
            set inst [sta::sta_to_db_inst [get_property $pin instance]]
            set larger [next_drive $inst]
            if {$larger ne ""} { dict set found [$inst getName] $larger }
        }
    }
    with_output_to_variable slews { report_check_types -max_slew -violators }
    foreach {- name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $slews] {
        set pin [get_pins -quiet $name]
        if {![llength $pin] || [get_property $pin direction] ne "output"} {
            set pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"]
        }
        if {![llength $pin]} continue
        set inst [sta::sta_to_db_inst [get_property $pin instance]]
        set larger [next_drive $inst]
        if {$larger ne "" && [get_property $pin slew_max] > $eco_transition} { dict set found [$inst getName] $larger }
    }
    return $found
}

for {set round 0} {$round < 3 && [dict get $found setup_ss] < 0} {incr round} {
    set weak [weak_drivers]
    if {![dict size $weak]} break
    global_route -start_incremental
    dict for {name larger} $weak {
        set inst [$block findInst $name]
        replace_cell $inst $larger
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
    puts "ECO round [expr {$round + 1}] takes the next drive at [dict size $weak] weak drivers"
    detailed_placement
    move_out_of_fences
    global_route -end_incremental
    global_connect
    detailed_route -output_drc $flow_dir/reports/eco_drc.rpt \
        -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
    set found [findings weak_[expr {$round + 1}]]
}

# ============================================================================
# Antennas
# ============================================================================

# Nets into SRAM pins that the first repair left are bridged on the detailed
# routes with a smaller margin, which the SRAMs' own limits allow.
if {[dict get $found antennas]} {
    repair_antennas $diode_cell -ratio_margin $eco_antenna_margin
    detailed_placement
    move_out_of_fences
    global_connect
    detailed_route -output_drc $flow_dir/reports/eco_drc.rpt \
        -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
    set found [findings antennas]
}

set_case_analysis 0 [get_ports $scan_enable]
source flow/clock_report.tcl
clock_report $flow_dir/reports/eco_clocks.txt

write_db  $flow_dir/eco.odb
write_def $flow_dir/eco.def
