# file: rtl/peak_search.sv
# expect: BENCH FAIL record 56 is 85000088 00010001
# A later position of equal magnitude replaces the candidate that wins.
# The tracking run's frame 8 slot 2 ties its peak in the next beat, and the
# mutant measures the header 1 sample late.
s/^      lane_over_cand\[lane\] = lane_mag\[lane\] > cand_mag;/      lane_over_cand[lane] = lane_mag[lane] >= cand_mag;/
