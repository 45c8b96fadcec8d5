# view: lib
# expect: viol_flag has no clock-to-output arc to clk_smp
/^    pin("viol_flag") {$/,/^    }$/s/related_pin : "clk_smp"/related_pin : "clk_fab"/
