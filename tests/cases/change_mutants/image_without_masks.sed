# file: rtl/register_port.sv
# expect: FLAG: viol_flag is 1, expected 0
# The image sent to clk_smp carries masks of 0, while LOOP reads back right.
s/^  assign image_loop         = {image_loop_fields\[LOOP_WIDTH-5:12\],/  assign image_loop         = {3'b000, image_loop_fields[19:12],/
