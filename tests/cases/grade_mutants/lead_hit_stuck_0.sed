# file: rtl/gate_control.sv
# expect: DRAIN timed out with 0 of 64 records
# The early lead compare never hits.
s/^      lead_hit_next    <= lead_gap_next == '0;/      lead_hit_next    <= 1'b0;/
