# file: rtl/comparator.sv
# expect: BENCH FAIL
# The enable of u_comparator.fg_checks held low.
385,/^ *`/{/^ *\.enable /{s/\(\.enable *\)(.*)/\1(1'b0)/}}
