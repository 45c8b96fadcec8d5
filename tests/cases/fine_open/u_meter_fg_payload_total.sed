# file: rtl/power_meter.sv
# expect: BENCH FAIL
# The enable of u_meter.fg_payload_total held open.
/^ *fine_gate fg_payload_total (/,/);/{/^ *\.enable /{s/\(\.enable *\)(.*)/\1(1'b1)/}}
