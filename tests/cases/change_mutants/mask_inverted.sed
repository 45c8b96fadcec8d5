# file: rtl/comparator.sv
# expect: viol_flag low while violation record
# Only masked classes set the flag.
s/^                    \& |({timing_viol, power_viol, illum_viol} \& ~viol_mask);/                    \& |({timing_viol, power_viol, illum_viol} \& viol_mask);/
