# file: rtl/comparator.sv
# expect: BENCH FAIL
# The enable of u_comparator.fg_checks held open at the head of the 80 MHz levels.
353,/^ *`/{/^ *\.enable /{s/\(\.enable *\)(.*)/\1(1'b1)/}}
