# file: rtl/tracker.sv
# expect: BENCH FAIL
# The early opening compare is two counts ahead, a cycle early.
# Survives as a power fault: g_fe, g_corr and g_meter open one cycle before
# the target. The gate check allows these gates from the slot's take on, and
# the units act only within their own windows, so every run passes with
# +gate_check too.
s/^      open_match <= open_target_next == count + 1'b1;/      open_match <= open_target_next == count + 2'd2;/
