# file: rtl/log_control.sv
# expect: BENCH FAIL
# The enable of u_log_control.fg_fill held open.
/^ *fine_gate fg_fill (/,/);/{/^ *\.enable /{s/\(\.enable *\)(.*)/\1(1'b1)/}}
