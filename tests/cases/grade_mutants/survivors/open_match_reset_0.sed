# file: rtl/tracker.sv
# expect: BENCH FAIL
# The early opening compare resets to 0, although count and open_target are equal.
# Survives, since no output can see it: open_hit needs armed, which is 0 after
# reset until a predict, by which time the compare register has been loaded.
s/^      open_match <= 1'b1;/      open_match <= 1'b0;/
