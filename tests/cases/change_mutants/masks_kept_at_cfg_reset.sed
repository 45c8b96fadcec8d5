# file: rtl/register_port.sv
# expect: cfg_ack or cfg_rdata unknown
# rst_cfg_n leaves the masks of LOOP as they were.
s/^      loop_fields <= LOOP_RESET;/      loop_fields <= {loop_fields[22:20], LOOP_RESET[19:0]};/
