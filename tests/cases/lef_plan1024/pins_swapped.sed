# expect: order on the south edge: clk_fab at place
# clk_smp and clk_fab change places
/^  PIN clk_fab$/,/^  END clk_fab$/s/RECT  1409.6 0 1409.74 0.485/RECT  1388.44 0 1388.58 0.485/
/^  PIN clk_smp$/,/^  END clk_smp$/s/RECT  1388.44 0 1388.58 0.485/RECT  1409.6 0 1409.74 0.485/
