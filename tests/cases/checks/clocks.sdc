# ----------------------------------------------------------------------------
# clocks.sdc    clocks of the checks' self-test layouts
# ----------------------------------------------------------------------------

create_clock -name clk_smp -period 12.5 [get_ports clk_smp]
create_clock -name clk_fab -period 16.0 [get_ports clk_fab]
create_clock -name clk_cfg -period 50.0 [get_ports clk_cfg]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_input_delay 0.0 -clock clk_smp [get_ports d]
set_output_delay 0.0 -clock clk_smp [all_outputs]
