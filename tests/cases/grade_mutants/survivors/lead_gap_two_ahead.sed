# file: rtl/gate_control.sv
# expect: BENCH FAIL
# The early gap is taken two counts ahead.
# Survives because no case whose records the specification fixes can tell
# it: every slot is taken a cycle early, and a slot is taken or skipped as
# if its word were fetched 4 cycles after the last take (3 in the RTL). The
# specification allows 1 to 4 (section 5.3), so where the two differ, a
# word valid in the cycle of its lead, the model's latency variants
# disagree, and the bench allows g_track a cycle before the take.
s/^  assign lead_gap_next = lead - count - 1'b1;/  assign lead_gap_next = lead - count - 2'd2;/
