# file: rtl/peak_search.sv
# expect: BENCH FAIL record 0 is
# The early peak compare is always against the present candidate.
s/^\( *: |(lane_wins \& \)lane_over_best)));$/\1lane_over_cand)));/
