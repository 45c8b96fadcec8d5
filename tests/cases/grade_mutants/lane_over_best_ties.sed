# file: rtl/peak_search.sv
# expect: BENCH FAIL
# A later position of equal magnitude replaces the best.
# Survives because no case reaches it: in no run does a winning lane have a
# magnitude equal to the running best.
s/^      lane_over_best\[lane\] = lane_mag\[lane\] > best_mag;/      lane_over_best[lane] = lane_mag[lane] >= best_mag;/
