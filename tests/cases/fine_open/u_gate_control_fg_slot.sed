# file: rtl/gate_control.sv
# expect: BENCH FAIL
# The enable of u_gate_control.fg_slot held open.
/^ *fine_gate fg_slot (/,/);/{/^ *\.enable /{s/\(\.enable *\)(.*)/\1(1'b1)/}}
