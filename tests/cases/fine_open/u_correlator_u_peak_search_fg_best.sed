# file: rtl/peak_search.sv
# expect: BENCH FAIL
# The enable of u_correlator.u_peak_search.fg_best held open.
/^ *fine_gate fg_best (/,/);/{/^ *\.enable /{s/\(\.enable *\)(.*)/\1(1'b1)/}}
