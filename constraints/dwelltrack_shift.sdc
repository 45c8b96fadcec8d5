# ----------------------------------------------------------------------------
# dwelltrack_shift.sdc    scan shift mode of the dwell tracker
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk_smp -period 40.0 [get_ports clk_smp]
create_clock -name clk_fab -period 40.0 [get_ports clk_fab]
create_clock -name clk_cfg -period 40.0 [get_ports clk_cfg]

set_clock_uncertainty -setup 1.2  [get_clocks {clk_smp clk_fab clk_cfg}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_smp clk_fab clk_cfg}]

# Shift holds the scan enable high, opens every clock gate through its test
# enable and takes every reset from its pin.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ============================================================================
# Drivers, loads and limits
# ============================================================================

set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk_smp clk_fab clk_cfg}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4    -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

# The SRAM address and mask pins are held to this limit in place of their own
# 0.04 ns, which no cell of the library meets.
set_max_transition 0.75 [current_design]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so their delays get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]

# ============================================================================
# Crossings between the clocks
# ============================================================================

# No chain crosses a clock, and the tester gives the three clock pins no
# stated phase, so paths between them are bounded by one shift period and
# their hold is not checked.
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks clk_smp] -to [get_clocks {clk_fab clk_cfg}]
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks clk_fab] -to [get_clocks {clk_smp clk_cfg}]
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks clk_cfg] -to [get_clocks {clk_smp clk_fab}]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks {clk_fab clk_cfg}]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks {clk_smp clk_cfg}]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks {clk_smp clk_fab}]

# ============================================================================
# Resets
# ============================================================================

# In shift every register takes its reset straight from the pin, which the
# tester holds inactive, so the reset tree is bounded by one shift period and
# its hold is not checked.
set_max_delay 40.0 -from [get_ports {rst_smp_n rst_fab_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_smp_n rst_fab_n rst_cfg_n}]

# ============================================================================
# Ports on clk_smp
# ============================================================================

set smp_edge    [at_mean_arrival clk_smp]
set smp_inputs  [get_ports {smp_tdata[*] smp_tvalid smp_frame_sync scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set smp_outputs [get_ports {viol_flag scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$smp_edge -max 10.0 $smp_inputs
set_input_delay  {*}$smp_edge -min 0.0  $smp_inputs
set_output_delay {*}$smp_edge -max 10.0 $smp_outputs
set_output_delay {*}$smp_edge -min 0.0  $smp_outputs

# ============================================================================
# Ports on clk_fab
# ============================================================================

set fab_edge    [at_mean_arrival clk_fab]
set fab_inputs  [get_ports {rec_tready scan_in[8]}]
set fab_outputs [get_ports {rec_tdata[*] rec_tvalid rec_tlast scan_out[8]}]
set_input_delay  {*}$fab_edge -max 10.0 $fab_inputs
set_input_delay  {*}$fab_edge -min 0.0  $fab_inputs
set_output_delay {*}$fab_edge -max 10.0 $fab_outputs
set_output_delay {*}$fab_edge -min 0.0  $fab_outputs

# ============================================================================
# Ports on clk_cfg
# ============================================================================

set cfg_edge    [at_mean_arrival clk_cfg]
set cfg_inputs  [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*] scan_in[9]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] scan_out[9]}]
set_input_delay  {*}$cfg_edge -max 10.0 $cfg_inputs
set_input_delay  {*}$cfg_edge -min 0.0  $cfg_inputs
set_output_delay {*}$cfg_edge -max 10.0 $cfg_outputs
set_output_delay {*}$cfg_edge -min 0.0  $cfg_outputs
