# file: rtl/sram_arbiter.sv
# expect: BENCH FAIL
# The enable of u_arbiter.fg_timing_word held open.
/^ *fine_gate fg_timing_word (/,/);/{/^ *\.enable /{s/\(\.enable *\)(.*)/\1(1'b1)/}}
