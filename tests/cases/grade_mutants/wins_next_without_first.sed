# file: rtl/peak_search.sv
# expect: BENCH FAIL record 1 is
# The first beat of the window does not start the running peak.
s/^  assign wins_next = (|lane_valid) \& (max_first | (cand_wins/  assign wins_next = (|lane_valid) \& (1'b0 | (cand_wins/
