# ----------------------------------------------------------------------------
# dwelltrack_100_func.sdc    functional mode of the 100 MHz grade
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk_smp -period 10.0 [get_ports clk_smp]
create_clock -name clk_fab -period 16.0 [get_ports clk_fab]
create_clock -name clk_cfg -period 50.0 [get_ports clk_cfg]

set_clock_uncertainty -setup 0.30  [get_clocks clk_smp]
set_clock_uncertainty -setup 0.48  [get_clocks clk_fab]
set_clock_uncertainty -setup 1.5   [get_clocks clk_cfg]
set_clock_uncertainty -hold  0.05  [get_clocks {clk_smp clk_fab clk_cfg}]

# Scan and test controls are held low throughout functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
# Crossings between the asynchronous clocks
# ============================================================================

# Every crossing ends in a synchronizer or in data held until a synchronized
# toggle qualifies it. Its wire and logic are bounded by the clk_smp period,
# the shortest of the three, so held words settle before the toggle is seen,
# and its hold is not checked, since the clocks have no phase relation.
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks {clk_fab clk_cfg}] -to [get_clocks clk_smp]
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks {clk_smp clk_cfg}] -to [get_clocks clk_fab]
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks {clk_smp clk_fab}] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks {clk_fab clk_cfg}]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks {clk_smp clk_cfg}]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks {clk_smp clk_fab}]

# ============================================================================
# Resets
# ============================================================================

# The reset pins are asynchronous and reach only the reset synchronizers in
# this mode. Release is resynchronized in every domain, so only the wire to
# the synchronizers is bounded, by the shortest period, and hold is not checked.
set_max_delay 10.0 -from [get_ports {rst_smp_n rst_fab_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_smp_n rst_fab_n rst_cfg_n}]

# ============================================================================
# Samples from the ADC interface (west)
# ============================================================================

set smp_edge [at_mean_arrival clk_smp]
set samples  [get_ports {smp_tdata[*] smp_tvalid smp_frame_sync}]
set_input_delay {*}$smp_edge -max 5.0 $samples
set_input_delay {*}$smp_edge -min 0.0 $samples

# ============================================================================
# Record stream (east)
# ============================================================================

set fab_edge [at_mean_arrival clk_fab]
set_input_delay  {*}$fab_edge -max 7.2 [get_ports rec_tready]
set_input_delay  {*}$fab_edge -min 0.0 [get_ports rec_tready]
set_output_delay {*}$fab_edge -max 7.2 [get_ports {rec_tdata[*] rec_tvalid rec_tlast}]
set_output_delay {*}$fab_edge -min 0.0 [get_ports {rec_tdata[*] rec_tvalid rec_tlast}]

# ============================================================================
# Register port (east)
# ============================================================================

set cfg_edge [at_mean_arrival clk_cfg]
set requests [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set replies  [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay  {*}$cfg_edge -max 25.0 $requests
set_input_delay  {*}$cfg_edge -min 0.0  $requests
set_output_delay {*}$cfg_edge -max 25.0 $replies
set_output_delay {*}$cfg_edge -min 0.0  $replies

# ============================================================================
# Violation flag (east)
# ============================================================================

set_output_delay {*}$smp_edge -max 6.3 [get_ports viol_flag]
set_output_delay {*}$smp_edge -min 0.0 [get_ports viol_flag]

# ============================================================================
# Scan ports (south)
# ============================================================================

# Chains 0 to 7 shift on clk_smp, chain 8 on clk_fab and chain 9 on clk_cfg.
set smp_scan_in  [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set smp_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$smp_edge -max 4.0  $smp_scan_in
set_input_delay  {*}$smp_edge -min 0.0  $smp_scan_in
set_input_delay  {*}$fab_edge -max 6.4  [get_ports scan_in[8]]
set_input_delay  {*}$fab_edge -min 0.0  [get_ports scan_in[8]]
set_input_delay  {*}$cfg_edge -max 20.0 [get_ports scan_in[9]]
set_input_delay  {*}$cfg_edge -min 0.0  [get_ports scan_in[9]]
set_output_delay {*}$smp_edge -max 4.0  $smp_scan_out
set_output_delay {*}$smp_edge -min 0.0  $smp_scan_out
set_output_delay {*}$fab_edge -max 6.4  [get_ports scan_out[8]]
set_output_delay {*}$fab_edge -min 0.0  [get_ports scan_out[8]]
set_output_delay {*}$cfg_edge -max 20.0 [get_ports scan_out[9]]
set_output_delay {*}$cfg_edge -min 0.0  [get_ports scan_out[9]]
