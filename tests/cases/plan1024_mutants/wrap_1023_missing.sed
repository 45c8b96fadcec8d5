# file: rtl/gate_control.sv
# expect: READ: read 002 gave
# Slot 1023 wrap: slot 1023 ends a 1,024-slot frame only with its frame_end bit.
s/^  assign last_slot = long_frame ? (\&fetch_slot) : (\&fetch_slot\[8:0\]);/  assign last_slot = long_frame ? 1'b0 : (\&fetch_slot[8:0]);/
