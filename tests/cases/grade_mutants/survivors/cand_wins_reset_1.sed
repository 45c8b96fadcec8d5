# file: rtl/peak_search.sv
# expect: BENCH FAIL
# The early enable of fg_best resets to 1.
# Survives, since no output can see it: the extra load of the best registers
# in the first cycle after reset is replaced at the first beat of the next
# search, before they are read.
s/^      cand_wins <= 1'b0;/      cand_wins <= 1'b1;/
