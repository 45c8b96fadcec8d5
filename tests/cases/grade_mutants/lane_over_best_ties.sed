# file: rtl/peak_search.sv
# expect: BENCH FAIL record 58 is a7010108 00050005
# A later position of equal magnitude replaces the best.
# The tracking run's frame 8 slot 4 ties its peak two beats later, and the
# mutant measures the header 5 samples late.
s/^      lane_over_best\[lane\] = lane_mag\[lane\] > best_mag;/      lane_over_best[lane] = lane_mag[lane] >= best_mag;/
