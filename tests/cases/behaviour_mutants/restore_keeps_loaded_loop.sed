# file: rtl/register_port.sv
# expect: so the restore kept the old mask
# The restore after rst_smp_n resends LOOP as last loaded, not as clk_cfg holds it.
s/^      image_loop_fields <= next_loop;/      image_loop_fields <= restore_send ? image_loop_fields : next_loop;/
