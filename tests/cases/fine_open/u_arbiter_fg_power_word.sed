# file: rtl/sram_arbiter.sv
# expect: BENCH FAIL
# The enable of u_arbiter.fg_power_word held open.
/^ *fine_gate fg_power_word (/,/);/{/^ *\.enable /{s/\(\.enable *\)(.*)/\1(1'b1)/}}
