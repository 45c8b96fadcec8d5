# file: rtl/peak_search.sv
# expect: DRAIN timed out with 1 of 64 records
# The first beat of the window does not start the running peak.
s/^  assign wins_next = (|lane_valid) \& (max_first | (cand_wins/  assign wins_next = (|lane_valid) \& (1'b0 | (cand_wins/
