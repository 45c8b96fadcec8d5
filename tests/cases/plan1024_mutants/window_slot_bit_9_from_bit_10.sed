# file: rtl/sram_arbiter.sv
# expect: READ: read 3ff gave
# Window decode: slot bit 9 is taken from address bit 10, which is 0 in both
# windows.
s/^  assign shadow_slot = {req_addr\[11\], req_addr\[8:0\]};/  assign shadow_slot = {req_addr[10], req_addr[8:0]};/
