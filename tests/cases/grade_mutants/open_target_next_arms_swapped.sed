# file: rtl/tracker.sv
# expect: DRAIN timed out with 0 of 64 records
# The arms of the next target are swapped.
s/^  assign open_target_next = predict ? open_target_new : open_target;/  assign open_target_next = predict ? open_target : open_target_new;/
