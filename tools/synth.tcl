# ----------------------------------------------------------------------------
# synth.tcl    gatesyn script of the dwell tracker
# ----------------------------------------------------------------------------

set_thread_count $::env(THREADS)

# ============================================================================
# Libraries
# ============================================================================

# The first Liberty sets the units, so the cells come before the SRAMs.
read_liberty $::env(CELL_LIB)
foreach lib $::env(SRAM_LIBS) { read_liberty $lib }
read_lef -tech $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }

# Scan flops are swapped in after the floorplan, and enable flops would turn
# into the slower scan-enable twins there.
set_dont_use {sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
              sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}

# ============================================================================
# Design rules
# ============================================================================

# Registers keep the names and values of the RTL, so that sign-off can pair
# them with the RTL and the scan script can find the synchronizers.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_smp_n rst_fab_n rst_cfg_n}
set_tie_cells -per_port

# ============================================================================
# Sources and constraints
# ============================================================================

# Macros of the level's design description (the 100 MHz grade's pipeline)
set defines {}
if {[info exists ::env(RTL_DEFINES)]} {
    foreach name $::env(RTL_DEFINES) { lappend defines -define $name }
}
read_rtl -top $::env(TOP) {*}$defines {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC)

# The regional gates are wired up by hand, so every one stays as written.
set_dont_touch [get_cells *u_icg]

# ============================================================================
# Build
# ============================================================================

synthesize -stages $::env(STAGES)

report_results
report_results > $::env(REPORTS)/synth_results.txt
report_estimate > $::env(REPORTS)/synth_estimate.txt
report_cell_usage > $::env(REPORTS)/synth_cells.txt
write_netlist $::env(NETLIST)
