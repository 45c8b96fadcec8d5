# file: rtl/tracker.sv
# expect: DRAIN timed out
# The early opening compare is against the present count, a cycle late. No
# sync moved the window, so it is given up, and no record comes.
s/^      open_match <= open_target_next == count + 1'b1;/      open_match <= open_target_next == count;/
