# file: rtl/tracker.sv
# expect: BENCH FAIL
# The enable of u_tracker.fg_entry held open.
/^ *fine_gate fg_entry (/,/);/{/^ *\.enable /{s/\(\.enable *\)(.*)/\1(1'b1)/}}
