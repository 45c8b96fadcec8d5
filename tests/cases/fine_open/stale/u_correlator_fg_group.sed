# file: rtl/correlator.sv
# expect: BENCH FAIL
# The enable of u_correlator.fg_group held low.
/^ *fine_gate fg_group (/,/);/{/^ *\.enable /{s/\(\.enable *\)(.*)/\1(1'b0)/}}
