# file: rtl/gate_control.sv
# expect: BENCH FAIL record
# Slot 1023 wrap: a 1,024-slot frame also ends at slot 511.
s/^  assign last_slot = long_frame ? (\&fetch_slot) : (\&fetch_slot\[8:0\]);/  assign last_slot = \&fetch_slot[8:0];/
