# file: rtl/register_port.sv
# expect: FLAG: viol_flag is 1, expected 0
# The restore after a reset of clk_smp alone carries masks of 0.
s/^      image_loop_fields <= next_loop;/      image_loop_fields <= restore_send ? {3'b000, next_loop[19:0]} : next_loop;/
