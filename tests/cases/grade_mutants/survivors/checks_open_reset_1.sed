# file: rtl/comparator.sv
# expect: BENCH FAIL
# The early enable of fg_checks resets to 1.
# Survives, since no output can see it: in_reset, which resets to 1, holds
# fg_checks open in the first cycle after reset anyway.
s/^      checks_open <= 1'b0;/      checks_open <= 1'b1;/
