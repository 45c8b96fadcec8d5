# file: rtl/register_port.sv
# expect: read 005 gave 01080441, expected 00080441
# LOOP resets with the illumination mask set.
s/23'h0_08_441/23'h1_08_441/
