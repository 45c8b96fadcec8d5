# expect: pin clk_smp ports
# The clock pin moved one track east
/^  PIN clk_smp$/,/^  END clk_smp$/s/RECT  1270.68 0 1270.82 0.485/RECT  1271.14 0 1271.28 0.485/
