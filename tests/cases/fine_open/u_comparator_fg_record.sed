# file: rtl/comparator.sv
# expect: BENCH FAIL
# The enable of u_comparator.fg_record held open.
/^ *fine_gate fg_record (/,/);/{/^ *\.enable /{s/\(\.enable *\)(.*)/\1(1'b1)/}}
