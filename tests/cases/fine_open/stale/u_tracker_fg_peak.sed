# file: rtl/tracker.sv
# expect: BENCH FAIL
# The enable of u_tracker.fg_peak held low, where the case must hold it open.
/^ *fine_gate fg_peak (/,/);/{/^ *\.enable /{s/\(\.enable *\)(.*)/\1(1'b0)/}}
