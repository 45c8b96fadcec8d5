# file: rtl/tracker.sv
# expect: BENCH FAIL record
# Plan depth: the sequencer takes the timing mask, LOOP bit 26.
s/^      long_plan <= load_loop\[27\];/      long_plan <= load_loop[26];/
