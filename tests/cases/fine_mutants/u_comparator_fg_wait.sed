# file: rtl/comparator.sv
# expect: BENCH FAIL
# The enable of u_comparator.fg_wait held low.
/^ *fine_gate fg_wait (/,/);/{/^ *\.enable /{s/\(\.enable *\)(.*)/\1(1'b0)/}}
