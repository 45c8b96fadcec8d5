# file: rtl/peak_search.sv
# expect: BENCH FAIL
# A later position of equal magnitude replaces the candidate that wins.
# Survives because no case reaches it: in no run does a winning lane have a
# magnitude equal to the candidate that wins.
s/^      lane_over_cand\[lane\] = lane_mag\[lane\] > cand_mag;/      lane_over_cand[lane] = lane_mag[lane] >= cand_mag;/
