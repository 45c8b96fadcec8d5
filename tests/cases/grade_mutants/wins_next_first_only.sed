# file: rtl/peak_search.sv
# expect: BENCH FAIL record 0 is
# Only the first beat of the window wins.
s/^  assign wins_next = (|lane_valid) \& (max_first | (cand_wins/  assign wins_next = (|lane_valid) \& (max_first | 1'b0 \& (cand_wins/
