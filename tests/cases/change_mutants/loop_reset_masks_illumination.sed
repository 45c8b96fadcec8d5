# file: rtl/register_port.sv
# expect: read 005 gave 01080441, expected 00080441
# LOOP resets with the illumination mask set.
s/LOOP_RESET = 'h0_08_441/LOOP_RESET = 'h1_08_441/
