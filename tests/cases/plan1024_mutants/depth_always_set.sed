# file: rtl/tracker.sv
# expect: BENCH FAIL record
# Plan depth: every frame runs 1,024 slots, whatever LOOP bit 27 holds.
s/^      long_plan <= load_loop\[27\];/      long_plan <= 1'b1;/
