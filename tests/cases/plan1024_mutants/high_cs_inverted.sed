# file: rtl/sram_1024x32.sv
# expect: READ: read 800 gave
# Macro select: u_high is selected for slots 0 to 511, with u_low.
s/^  assign high_cs = cs \& addr\[9\];/  assign high_cs = cs \& ~addr[9];/
