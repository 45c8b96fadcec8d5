# file: rtl/dwelltrack.sv
# expect: g_fe open with no dwell
# The request flop of g_fe is never cleared, so the gate stays open after
# the first dwell, as when its clear is inverted.
s/\.clear (fe_end_hit),/.clear (1'b0),/
