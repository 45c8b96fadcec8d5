# file: rtl/peak_search.sv
# expect: DRAIN timed out with 0 of 64 records
# The early peak compare never wins.
s/^      cand_wins <= wins_next;/      cand_wins <= 1'b0;/
