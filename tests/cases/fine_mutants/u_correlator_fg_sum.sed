# file: rtl/correlator.sv
# expect: BENCH FAIL
# The enable of u_correlator.fg_sum held low.
/^ *fine_gate fg_sum (/,/);/{/^ *\.enable /{s/\(\.enable *\)(.*)/\1(1'b0)/}}
