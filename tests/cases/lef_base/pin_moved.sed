# expect: pin clk_smp ports
# The clock pin moved one track east
/^  PIN clk_smp$/,/^  END clk_smp$/s/RECT  1388.44 0 1388.58 0.485/RECT  1388.90 0 1389.04 0.485/
