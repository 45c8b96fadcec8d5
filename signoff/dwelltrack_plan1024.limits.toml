# ----------------------------------------------------------------------------
# dwelltrack_plan1024.limits.toml    sign-off limits of the dwell tracker,
#                                    1,024-slot plan derivative
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "sky130hd"
cells = 74000                      # ceiling: twice the planned 37,000 placed cells

# ============================================================================
# Corners
# ============================================================================

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# ============================================================================
# Limits
# ============================================================================

[limits]
ir_drop_pct = 3.0                  # static drop per rail

[routing]
top_layer = "met5"                 # met1 to met5

[power]
# Each of the nine SRAMs is taken at 3 mW at 80 MHz for the drop.
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 3.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 3.0

# ============================================================================
# Clocks
# ============================================================================

# Functional mode, uncertainty 50 ps hold and 3 % of the period setup
[[timing.clock]]
name           = ["clk_smp"]
modes          = ["func"]
period_ns      = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name           = ["clk_fab"]
modes          = ["func"]
period_ns      = 16.0
uncertainty_ns = [0.05, 0.48]

[[timing.clock]]
name           = ["clk_cfg"]
modes          = ["func"]
period_ns      = 50.0
uncertainty_ns = [0.05, 1.5]

# Scan shift, every clock pin at 25 MHz
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# ============================================================================
# Ports
# ============================================================================

# Drivers of the clock pins
[[timing.port]]
name   = ["clk_smp", "clk_fab", "clk_cfg"]
driver = "sky130_fd_sc_hd__clkbuf_8"

# Drivers and loads of every other pin, both modes
[[timing.port]]
name    = ["*"]
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# Functional mode, west edge: samples and frame sync from the ADC interface
[[timing.port]]
name     = ["smp_*"]
modes    = ["func"]
input_ns = [0.0, 5.0]

# Functional mode, east edge: record stream
[[timing.port]]
name      = ["rec_*"]
modes     = ["func"]
input_ns  = [0.0, 7.2]
output_ns = [0.0, 7.2]

# Functional mode, east edge: register port
[[timing.port]]
name      = ["cfg_*"]
modes     = ["func"]
input_ns  = [0.0, 25.0]
output_ns = [0.0, 25.0]

# Functional mode, east edge: violation flag to the far interrupt controller
[[timing.port]]
name      = ["viol_flag"]
modes     = ["func"]
output_ns = [0.0, 6.3]

# Functional mode, scan pins wherever a path remains
[[timing.port]]
name       = ["scan_*", "test_mode"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Scan shift, every pin against the 40 ns tester cycle
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ============================================================================
# Goals
# ============================================================================

# Sustained workload: four samples taken every clk_smp cycle, no stall
[[goal]]
figure = "bench_samples_per_cycle"
min    = 4.0

# Own outline at 45 % starting utilization: about 6.44 mm2 with nine SRAMs,
# the macro rows setting the width. The ceiling leaves about 2.5 %.
[[goal]]
figure = "die_area_um2"
max    = 6600000
