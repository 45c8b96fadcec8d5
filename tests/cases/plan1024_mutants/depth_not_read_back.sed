# file: rtl/register_port.sv
# expect: READ: read 005 gave
# Plan depth: LOOP bit 27 is loaded but reads back as 0.
s/^  assign loop_word = {(32 - LOOP_WIDTH).(0), loop_fields\[LOOP_WIDTH-5:12\], 4.h0, loop_fields\[11:0\]};/  assign loop_word = {5'h00, loop_fields[LOOP_WIDTH-6:12], 4'h0, loop_fields[11:0]};/
