# ----------------------------------------------------------------------------
# repeater_reach.tcl    drive figures of the repeater spare
# ----------------------------------------------------------------------------

# Load of the spare drive table
set wire_ff_per_um  0.215
set clock_slew      0.2
set input_slew      0.3

# A control register that drives a repeater, and the repeater with the
# three loads of the spare drive table
set netlist $env(OUT)/repeater_reach.v
file mkdir $env(OUT)
set handle [open $netlist w]
puts $handle {module repeater_reach (clk, data, reset_n);
  input clk, data, reset_n;
  wire q_plain, q_reset, far;
  sky130_fd_sc_hd__sdfxtp_1 plain (.CLK(clk), .D(data), .SCD(data), .SCE(data), .Q(q_plain));
  sky130_fd_sc_hd__sdfrtp_1 with_reset (.CLK(clk), .D(data), .SCD(data), .SCE(data), .RESET_B(reset_n), .Q(q_reset));
  sky130_fd_sc_hd__buf_8 plain_rep (.A(q_plain));
  sky130_fd_sc_hd__buf_8 reset_rep (.A(q_reset));
  sky130_fd_sc_hd__buf_8 rep (.A(data), .X(far));
  sky130_fd_sc_hd__fa_1 adder (.A(far), .B(data), .CIN(data));
  sky130_fd_sc_hd__xor2_1 xor (.A(far), .B(data));
  sky130_fd_sc_hd__sdfxtp_1 flop (.CLK(clk), .D(far), .SCD(data), .SCE(data));
endmodule}
close $handle

read_liberty $env(LIBERTY)
read_verilog $netlist
link_design repeater_reach

create_clock -name clk -period 10 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_transition $clock_slew [get_ports clk]
set_input_transition $input_slew [get_ports {data reset_n}]

proc worst_slew {pin} {
    sta::redirect_string_begin
    report_dcalc -to [get_pins $pin] -digits 4
    set text [sta::redirect_string_end]
    set slews [lmap {- value} [regexp -all -inline {Slew = ([0-9.]+)} $text] { set value }]
    if {![llength $slews]} { puts "FAIL no slew at $pin"; exit 1 }
    tcl::mathfunc::max {*}$slews
}

# A register with only the wire to its repeater (loads moved behind it),
# and with a present load of 25 fF on top. The library counts in pF.
puts "Control register into a buf_8 repeater, ss, transition in ns"
puts [format "%-10s %8s %10s %14s" wire_um sdfxtp_1 sdfrtp_1 "sdfxtp_1+25fF"]
foreach wire {50 100 150 200} {
    set load [expr {$wire * $wire_ff_per_um / 1000.0}]
    set_load $load [get_nets q_plain]
    set_load $load [get_nets q_reset]
    set plain [worst_slew plain/Q]
    set reset [worst_slew with_reset/Q]
    set_load [expr {$load + 0.025}] [get_nets q_plain]
    puts [format "%-10d %8.3f %10.3f %14.3f" $wire $plain $reset [worst_slew plain/Q]]
}

# The repeater over long wires
puts ""
puts "buf_8 repeater with three loads, ss"
puts [format "%-10s %8s %10s" wire_um delay transition]
foreach wire {400 800 1000 1200 1400} {
    set_load [expr {$wire * $wire_ff_per_um / 1000.0}] [get_nets far]
    sta::redirect_string_begin
    report_dcalc -from [get_pins rep/A] -to [get_pins rep/X] -digits 4
    set text [sta::redirect_string_end]
    set delays [lmap {- value} [regexp -all -inline {Delay = ([0-9.]+)} $text] { set value }]
    set slews [lmap {- value} [regexp -all -inline {Slew = ([0-9.]+)} $text] { set value }]
    if {![llength $delays] || ![llength $slews]} { puts "FAIL no arc figures of buf_8"; exit 1 }
    puts [format "%-10d %8.3f %10.3f" $wire [tcl::mathfunc::max {*}$delays] [tcl::mathfunc::max {*}$slews]]
}
