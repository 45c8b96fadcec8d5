# file: rtl/correlator.sv
# expect: BENCH FAIL
# The enable of u_correlator.fg_pair held open.
/^ *fine_gate fg_pair (/,/);/{/^ *\.enable /{s/\(\.enable *\)(.*)/\1(1'b1)/}}
