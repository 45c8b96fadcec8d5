# file: rtl/correlator.sv
# expect: BENCH FAIL
# The enable of u_correlator.fg_sum held open.
/^ *fine_gate fg_sum (/,/);/{/^ *\.enable /{s/\(\.enable *\)(.*)/\1(1'b1)/}}
