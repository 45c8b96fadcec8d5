# file: rtl/peak_search.sv
# expect: BENCH FAIL
# The enable of u_correlator.u_peak_search.fg_found held open.
/^ *fine_gate fg_found (/,/);/{/^ *\.enable /{s/\(\.enable *\)(.*)/\1(1'b1)/}}
