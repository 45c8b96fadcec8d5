# file: rtl/tracker.sv
# expect: BENCH FAIL record
# Plan depth: LOOP bit 27 never reaches the sequencer.
s/^      long_plan <= load_loop\[27\];/      long_plan <= 1'b0;/
