# file: rtl/peak_search.sv
# expect: BENCH FAIL record 0 is
# The arms of the early peak compare are swapped.
s/^\(  assign wins_next = .*cand_wins ? |(lane_wins \& \)lane_over_cand)$/\1lane_over_best)/
s/^\( *: |(lane_wins \& \)lane_over_best)));$/\1lane_over_cand)));/
