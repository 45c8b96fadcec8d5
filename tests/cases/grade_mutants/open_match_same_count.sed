# file: rtl/tracker.sv
# expect: DRAIN timed out with 0 of 64 records
# The early opening compare is against the present count, a cycle late.
s/^      open_match <= open_target_next == count + 1'b1;/      open_match <= open_target_next == count;/
