# file: rtl/tracker.sv
# expect: BENCH FAIL
# The enable of u_tracker.fg_pattern held open.
/^ *fine_gate fg_pattern (/,/);/{/^ *\.enable /{s/\(\.enable *\)(.*)/\1(1'b1)/}}
