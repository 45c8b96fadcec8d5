# file: rtl/gate_control.sv
# expect: BENCH FAIL
# The early gap is taken against the present count.
# Survives because no case whose records the specification fixes can tell
# it: every slot is taken a cycle late, and a slot is taken or skipped as if
# its word were fetched 2 cycles after the last take (3 in the RTL). The
# specification allows 1 to 4 (section 5.3), so where the two differ, a
# word valid one cycle after its lead, the model's latency variants
# disagree, and a take a cycle late shows at no port.
s/^  assign lead_gap_next = lead - count - 1'b1;/  assign lead_gap_next = lead - count;/
