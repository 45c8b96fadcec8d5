# file: rtl/tracker.sv
# expect: BENCH FAIL
# The early opening compare is inverted.
# Survives as a power fault: g_fe, g_corr and g_meter open in the first armed
# cycle, one or two cycles before the target in the workload (74 once). The
# gate check allows these gates from the slot's take on, which comes before
# the predict, and the units act only within their own windows, so every run
# passes with +gate_check too.
s/^      open_match <= open_target_next == count + 1'b1;/      open_match <= open_target_next != count + 1'b1;/
