# file: rtl/cfg_bridge_smp.sv
# expect: BENCH FAIL
# The enable of u_cfg_bridge.fg_held held open.
/^ *fine_gate fg_held (/,/);/{/^ *\.enable /{s/\(\.enable *\)(.*)/\1(1'b1)/}}
