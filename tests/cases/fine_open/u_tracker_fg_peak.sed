# file: rtl/tracker.sv
# expect: BENCH FAIL
# The enable of u_tracker.fg_peak held open.
/^ *fine_gate fg_peak (/,/);/{/^ *\.enable /{s/\(\.enable *\)(.*)/\1(1'b1)/}}
