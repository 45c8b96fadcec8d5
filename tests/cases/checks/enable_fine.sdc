# ----------------------------------------------------------------------------
# enable_fine.sdc    clocks and an exception on a fine gate enable
# ----------------------------------------------------------------------------

create_clock -name clk_smp -period 12.5 [get_ports clk_smp]
create_clock -name clk_fab -period 16.0 [get_ports clk_fab]
create_clock -name clk_cfg -period 50.0 [get_ports clk_cfg]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay

set_input_delay 0.0 -clock clk_smp [get_ports d]

# The enable of one fine gate gets two cycles, which no enable may have.
# The other fine gate's enable comes from a port without an input delay.
set_multicycle_path 2 -setup -to [get_pins u_unit.fg_waived.u_icg/GATE]
