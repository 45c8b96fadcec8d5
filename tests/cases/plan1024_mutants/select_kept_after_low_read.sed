# file: rtl/sram_1024x32.sv
# expect: cfg_ack or cfg_rdata unknown
# Macro select: the select is loaded on reads of u_high only, so a read of
# u_low after one of u_high returns u_high's word.
s/^    if (low_read || high_read) begin/    if (high_read) begin/
