# file: rtl/sram_arbiter.sv
# expect: READ: read 3ff gave
# Window decode: slot bit 9 is taken from address bit 10, which is 0 in both
# windows.
s/^          request_high     <= req_addr\[11\];/          request_high     <= req_addr[10];/
