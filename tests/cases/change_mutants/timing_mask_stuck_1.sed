# file: rtl/comparator.sv
# expect: the cycle of its rise
# Timing violations never set the flag.
s/^                    \& |({timing_viol, power_viol, illum_viol} \& ~viol_mask);/                    \& |({timing_viol, power_viol, illum_viol} \& ~{1'b1, viol_mask[1:0]});/
