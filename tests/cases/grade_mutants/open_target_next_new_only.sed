# file: rtl/tracker.sv
# expect: DRAIN timed out with 0 of 64 records
# The early opening compare always takes the target of a predict.
s/^  assign open_target_next = predict ? open_target_new : open_target;/  assign open_target_next = open_target_new;/
