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
    global_route -end_incremental
    global_connect
    detailed_route -output_drc $flow_dir/reports/eco_drc.rpt \
        -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
    set found [findings timing]
}

# ============================================================================
# Antennas
# ============================================================================

# Nets into SRAM pins that the first repair left are bridged on the detailed
# routes with a smaller margin, which the SRAMs' own limits allow.
if {[dict get $found antennas]} {
    repair_antennas $diode_cell -ratio_margin $eco_antenna_margin
    detailed_placement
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
