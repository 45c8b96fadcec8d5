# expect: every output of a used spare drives a load
# The first repeater of the patch keeps its output net but loses every load on it
0,/^\(    - eco_r1_spare_\([0-9]*\)_buf\) .* + USE SIGNAL$/s//\1 ( spare_\2_buf X ) + USE SIGNAL/
