# ----------------------------------------------------------------------------
# enable_slow.sdc    clocks and an exception on a gate enable
# ----------------------------------------------------------------------------

create_clock -name clk_smp -period 12.5 [get_ports clk_smp]
create_clock -name clk_fab -period 16.0 [get_ports clk_fab]
create_clock -name clk_cfg -period 50.0 [get_ports clk_cfg]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay

set_input_delay 0.0 -clock clk_smp [get_ports d]
set_output_delay 0.0 -clock clk_smp [all_outputs]

# The hold check of the enable is waived, which no enable may have.
set_false_path -hold -to [get_pins g_fe.u_icg/GATE]
