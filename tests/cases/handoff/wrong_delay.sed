# expect: cfg_wdata[0] setup slack differs by
# edits: sdc
s/^\(set_input_delay  -clock clk_cfg -max\) *[-0-9.]* \$requests$/\1  25.000 $requests/
