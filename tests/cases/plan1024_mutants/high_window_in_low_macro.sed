# file: rtl/sram_arbiter.sv
# expect: READ: read 3ff gave
# PLAN_HIGH reaches the low macro, as if address bit 11 were not slot bit 9.
s/^  assign shadow_slot = {request_high, req_addr\[8:0\]};/  assign shadow_slot = {1'b0, req_addr[8:0]};/
