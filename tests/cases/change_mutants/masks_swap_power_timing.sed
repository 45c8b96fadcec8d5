# file: rtl/comparator.sv
# expect: FLAG: viol_flag is 1, expected 0
# Bit 25 masks timing and bit 26 power.
s/^                    \& |({timing_viol, power_viol, illum_viol} \& ~viol_mask);/                    \& |({timing_viol, power_viol, illum_viol} \& ~{viol_mask[1], viol_mask[2], viol_mask[0]});/
