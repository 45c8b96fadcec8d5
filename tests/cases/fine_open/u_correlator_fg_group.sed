# file: rtl/correlator.sv
# expect: BENCH FAIL
# The enable of u_correlator.fg_group held open.
/^ *fine_gate fg_group (/,/);/{/^ *\.enable /{s/\(\.enable *\)(.*)/\1(1'b1)/}}
