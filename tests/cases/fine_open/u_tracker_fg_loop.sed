# file: rtl/tracker.sv
# expect: BENCH FAIL
# The enable of u_tracker.fg_loop held open.
/^ *fine_gate fg_loop (/,/);/{/^ *\.enable /{N;s/\(\.enable *\)(.*)/\1(1'b1)/}}
