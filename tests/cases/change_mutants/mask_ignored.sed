# file: rtl/comparator.sv
# expect: FLAG: viol_flag is 1, expected 0
# Every violation sets the flag, as in revision 0.
s/^                    \& |({timing_viol, power_viol, illum_viol} \& ~viol_mask);/                    \& |({timing_viol, power_viol, illum_viol});/
