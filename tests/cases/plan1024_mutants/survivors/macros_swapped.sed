# file: rtl/sram_1024x32.sv
# expect: equivalent
# Both chip selects swapped, so u_high holds slots 0 to 511 and u_low slots
# 512 to 1023. The read registers and the select follow the macro that was
# read, so every word reaches the sequencer and the register port as before
# and no port can tell. It passes the derivative's twelve runs and
# stale_high, and the check does not run it.
s/^  assign low_cs  = cs \& ~addr\[9\];/  assign low_cs  = cs \& addr[9];/
s/^  assign high_cs = cs \& addr\[9\];/  assign high_cs = cs \& ~addr[9];/
