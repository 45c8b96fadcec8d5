# file: rtl/tracker.sv
# expect: BENCH FAIL
# The enable of u_tracker.fg_search held open.
/^ *fine_gate fg_search (/,/);/{/^ *\.enable /{s/\(\.enable *\)(.*)/\1(1'b1)/}}
