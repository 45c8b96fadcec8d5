# expect: smp_tdata[0] hold slack differs by +
# edits: sdc
s/^\(set_input_delay -clock clk_smp -min\) *\([-0-9.]*\) \$samples$/\1 [expr {\2 + 0.020}] $samples/
