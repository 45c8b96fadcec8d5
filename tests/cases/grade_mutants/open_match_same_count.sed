# file: rtl/tracker.sv
# expect: dwelltrack.sv:989
# The early opening compare is against the present count, a cycle late.
s/^      open_match <= open_target_next == count + 1'b1;/      open_match <= open_target_next == count;/
