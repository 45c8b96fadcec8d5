# file: rtl/comparator.sv
# expect: BENCH FAIL
# The enable of u_comparator.fg_wait held open.
/^ *fine_gate fg_wait (/,/);/{/^ *\.enable /{s/\(\.enable *\)(.*)/\1(1'b1)/}}
