# file: rtl/comparator.sv
# expect: FLAG: viol_flag is 1, expected 0
# The illumination mask is never applied.
s/^                    \& |({timing_viol, power_viol, illum_viol} \& ~viol_mask);/                    \& |({timing_viol, power_viol, illum_viol} \& ~{viol_mask[2:1], 1'b0});/
