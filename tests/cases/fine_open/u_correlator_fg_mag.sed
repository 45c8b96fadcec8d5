# file: rtl/correlator.sv
# expect: BENCH FAIL
# The enable of u_correlator.fg_mag held open.
/^ *fine_gate fg_mag (/,/);/{/^ *\.enable /{s/\(\.enable *\)(.*)/\1(1'b1)/}}
