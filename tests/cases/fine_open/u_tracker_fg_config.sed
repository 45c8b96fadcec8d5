# file: rtl/tracker.sv
# expect: BENCH FAIL
# The enable of u_tracker.fg_config held open.
/^ *fine_gate fg_config (/,/);/{/^ *\.enable /{s/\(\.enable *\)(.*)/\1(1'b1)/}}
