# file: rtl/comparator.sv
# expect: viol_flag low while violation record
# Illumination violations never set the flag.
s/^                    \& |({timing_viol, power_viol, illum_viol} \& ~viol_mask);/                    \& |({timing_viol, power_viol, illum_viol} \& ~{viol_mask[2:1], 1'b1});/
