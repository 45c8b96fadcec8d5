# file: rtl/correlator.sv
# expect: BENCH FAIL
# The enable of u_correlator.fg_history held open.
/^ *fine_gate fg_history (/,/);/{/^ *\.enable /{s/\(\.enable *\)(.*)/\1(1'b1)/}}
