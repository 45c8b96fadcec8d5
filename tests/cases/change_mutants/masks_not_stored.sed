# file: rtl/register_port.sv
# expect: read 005 gave 00080441, expected 01080441
# A LOOP write drops bits 26 to 24, so they neither read back nor load.
s/{held_wdata\[LOOP_WIDTH-1:16\], held_wdata\[11:0\]}/{3'b000, held_wdata[23:16], held_wdata[11:0]}/
