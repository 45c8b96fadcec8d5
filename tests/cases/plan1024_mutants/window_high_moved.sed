# file: rtl/sram_arbiter.sv
# expect: READ: read 800 gave
# Window decode: the high window is decoded at 0xA00-0xBFF.
s/^  assign is_plan    = req_addr\[11:9\] == 3.b001 || req_addr\[11:9\] == 3.b100;/  assign is_plan    = req_addr[11:9] == 3'b001 || req_addr[11:9] == 3'b101;/
