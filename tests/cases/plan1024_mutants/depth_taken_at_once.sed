# file: rtl/gate_control.sv
# expect: BENCH FAIL record
# Plan depth: a change takes effect at once, in the frame in progress.
s/^  assign last_slot = long_frame ? (\&fetch_slot) : (\&fetch_slot\[8:0\]);/  assign last_slot = long_plan ? (\&fetch_slot) : (\&fetch_slot[8:0]);/
