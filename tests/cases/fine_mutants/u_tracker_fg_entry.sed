# file: rtl/tracker.sv
# expect: BENCH FAIL
# The enable of u_tracker.fg_entry held low.
/^ *fine_gate fg_entry (/,/);/{/^ *\.enable /{s/\(\.enable *\)(.*)/\1(1'b0)/}}
