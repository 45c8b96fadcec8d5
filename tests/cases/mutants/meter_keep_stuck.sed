# file: rtl/dwelltrack.sv
# expect: g_meter open with no dwell
# The meter's keep term stuck at 0, so its request flop is never cleared
# and g_meter stays open after the first dwell.
s/^  assign meter_clear = ~meter_keep & ~payload_wait;/  assign meter_clear = 1'b0 \& ~payload_wait;/
