# file: rtl/gate_control.sv
# expect: BENCH FAIL
# The enable of u_gate_control.fg_lead held open.
/^ *fine_gate fg_lead (/,/);/{/^ *\.enable /{s/\(\.enable *\)(.*)/\1(1'b1)/}}
