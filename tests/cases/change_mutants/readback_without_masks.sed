# file: rtl/register_port.sv
# expect: read 005 gave 00080441, expected 01080441
# LOOP reads bits 26 to 24 as 0, while the masks still act.
s/^  assign loop_word = {(32 - LOOP_WIDTH)'(0), loop_fields\[LOOP_WIDTH-5:12\], 4'h0, loop_fields\[11:0\]};/  assign loop_word = {8'h00, loop_fields[19:12], 4'h0, loop_fields[11:0]};/
