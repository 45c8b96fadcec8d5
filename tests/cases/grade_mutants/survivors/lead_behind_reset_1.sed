# file: rtl/gate_control.sv
# expect: BENCH FAIL
# The early behind flag resets to 1.
# Survives, since no output can see it: take needs word_valid, which is 0
# after reset until the flag has been loaded from count and lead.
s/^      lead_behind_next <= 1'b0;/      lead_behind_next <= 1'b1;/
