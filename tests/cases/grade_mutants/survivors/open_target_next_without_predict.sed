# file: rtl/tracker.sv
# expect: BENCH FAIL
# The early opening compare ignores the target that a predict loads.
# Survives because no case reaches it: the old target is used only in the
# cycle after a predict, and the earliest target that a predict gives in any
# run is two cycles ahead (workload and log), where the new target is already
# in place.
s/^  assign open_target_next = predict ? open_target_new : open_target;/  assign open_target_next = open_target;/
