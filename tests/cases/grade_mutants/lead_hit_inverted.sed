# file: rtl/gate_control.sv
# expect: op 29 READ: read 002 gave
# The early lead compare is inverted.
s/^      lead_hit_next    <= lead_gap_next == '0;/      lead_hit_next    <= lead_gap_next != '0;/
