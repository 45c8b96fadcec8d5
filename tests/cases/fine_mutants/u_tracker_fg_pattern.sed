# file: rtl/tracker.sv
# expect: BENCH FAIL
# The enable of u_tracker.fg_pattern held low.
/^ *fine_gate fg_pattern (/,/);/{/^ *\.enable /{s/\(\.enable *\)(.*)/\1(1'b0)/}}
