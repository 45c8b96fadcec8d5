# ----------------------------------------------------------------------------
# spare_flop_row.tcl    clock to output of the spare flop under load
# ----------------------------------------------------------------------------

# Load of the spare drive table
set wire_um         150
set wire_ff_per_um  0.215
set clock_slew      0.2
set input_slew      0.3

# Flop and its three loads
set netlist $env(OUT)/spare_flop_row.v
file mkdir $env(OUT)
set handle [open $netlist w]
puts $handle {module spare_flop_row (clk, data, reset_n);
  input clk, data, reset_n;
  wire q;
  sky130_fd_sc_hd__sdfrtp_2 spare (.CLK(clk), .D(data), .SCD(data), .SCE(data), .RESET_B(reset_n), .Q(q));
  sky130_fd_sc_hd__fa_1 adder (.A(q), .B(data), .CIN(data));
  sky130_fd_sc_hd__xor2_1 xor (.A(q), .B(data));
  sky130_fd_sc_hd__sdfxtp_1 flop (.CLK(clk), .D(q), .SCD(data), .SCE(data));
endmodule}
close $handle

read_liberty $env(LIBERTY)
read_verilog $netlist
link_design spare_flop_row

create_clock -name clk -period 10 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_transition $clock_slew [get_ports clk]
set_input_transition $input_slew [get_ports {data reset_n}]

# The library counts capacitance in pF.
set_load [expr {$wire_um * $wire_ff_per_um / 1000.0}] [get_nets q]

# Both output edges of the clock arc
sta::redirect_string_begin
report_dcalc -from [get_pins spare/CLK] -to [get_pins spare/Q] -digits 4
set text [sta::redirect_string_end]

set edges {}
set delays {}
set slews {}
foreach {- value} [regexp -all -inline {CLK \^ -> Q ([\^v])} $text] { lappend edges [string map {^ rise v fall} $value] }
foreach {- value} [regexp -all -inline {Delay = ([0-9.]+)} $text] { lappend delays $value }
foreach {- value} [regexp -all -inline {Slew = ([0-9.]+)} $text] { lappend slews $value }
if {[llength $edges] != 2 || [llength $delays] != 2 || [llength $slews] != 2} {
  puts "FAIL the clock arc of sdfrtp_2 gave no rise and fall figures"
  exit 1
}
foreach edge $edges delay $delays slew $slews {
  puts [format "Q %-4s  delay %.4f  transition %.4f" $edge $delay $slew]
}

report_net q -digits 4
puts ""
puts [format "%-18s %-12.3f %.3f" "sdfrtp_2 (CLK, Q)" [tcl::mathfunc::max {*}$delays] [tcl::mathfunc::max {*}$slews]]
