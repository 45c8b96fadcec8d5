# file: rtl/sram_1024x32.sv
# expect: READ: read 3ff gave
# Macro select: u_low is selected on every access, slot bit 9 ignored.
s/^  assign low_cs  = cs \& ~addr\[9\];/  assign low_cs  = cs;/
