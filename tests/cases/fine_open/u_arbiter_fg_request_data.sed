# file: rtl/sram_arbiter.sv
# expect: BENCH FAIL
# The enable of u_arbiter.fg_request_data held open.
/^ *fine_gate fg_request_data (/,/);/{/^ *\.enable /{s/\(\.enable *\)(.*)/\1(1'b1)/}}
