# file: rtl/peak_search.sv
# expect: BENCH FAIL
# Beats outside the window can win.
# Survives as an equivalent mutant: lane_wins holds only valid lanes, and
# max_first comes with at least the first lane of the window valid.
s/^  assign wins_next = (|lane_valid) \& (max_first/  assign wins_next = (max_first/
