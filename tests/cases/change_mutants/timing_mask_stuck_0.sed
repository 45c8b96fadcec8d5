# file: rtl/comparator.sv
# expect: FLAG: viol_flag is 1, expected 0
# The timing mask is never applied.
s/^                    \& |({timing_viol, power_viol, illum_viol} \& ~viol_mask);/                    \& |({timing_viol, power_viol, illum_viol} \& ~{1'b0, viol_mask[1:0]});/
