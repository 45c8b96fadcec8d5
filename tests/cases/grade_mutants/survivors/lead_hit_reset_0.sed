# file: rtl/gate_control.sv
# expect: BENCH FAIL
# The early lead compare resets to 0, although count and lead are equal.
# Survives, since no output can see it: take needs word_valid, which is 0
# after reset until the compare register has been loaded from count and lead.
s/^      lead_hit_next    <= 1'b1;/      lead_hit_next    <= 1'b0;/
