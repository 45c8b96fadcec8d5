# file: rtl/sram_256x32.sv
# The port-0 gate of both statistics SRAMs held open, as if its enable
# were tied high.
/^ *fine_gate fg_port0 (/,/);/s/\(\.enable *\)(cs0)/\1(1'b1)/
