# file: rtl/comparator.sv
# expect: viol_flag low while violation record
# The flag needs every class of violation unmasked (AND for OR).
s/^                    \& |({timing_viol, power_viol, illum_viol} \& ~viol_mask);/                    \& \&({timing_viol, power_viol, illum_viol} \& ~viol_mask);/
