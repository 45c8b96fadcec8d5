# file: rtl/peak_search.sv
# expect: BENCH FAIL record 4 is
# The early peak compare is always against the present best.
s/^\(  assign wins_next = .*cand_wins ? |(lane_wins \& \)lane_over_cand)$/\1lane_over_best)/
