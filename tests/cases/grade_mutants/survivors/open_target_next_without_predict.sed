# file: rtl/tracker.sv
# expect: BENCH FAIL
# The early opening compare ignores the target that a predict loads.
# Survives because no legal stimulus reaches it: the old target is used
# only in the cycle after a predict, and no predict has a target that
# close. At the minimum dwell spacing (section 6.3) the new target comes
# 2 cycles after the predict, as in the workload and log runs, and a
# predict that waits only for its take, 4 cycles after it, has a target at
# least 10 cycles on within the operating range (section 6.1).
s/^  assign open_target_next = predict ? open_target_new : open_target;/  assign open_target_next = open_target;/
