# file: rtl/gate_control.sv
# expect: BENCH FAIL
# The enable of u_gate_control.fg_origin held open.
/^ *fine_gate fg_origin (/,/);/{/^ *\.enable /{s/\(\.enable *\)(.*)/\1(1'b1)/}}
