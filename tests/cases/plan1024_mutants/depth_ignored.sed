# file: rtl/gate_control.sv
# expect: BENCH FAIL record
# Only slot 1023 ends a frame with frame_end clear, whatever the plan depth.
s/^  assign last_slot = long_frame ? (&fetch_slot) : (&fetch_slot\[8:0\]);/  assign last_slot = \&fetch_slot;/
