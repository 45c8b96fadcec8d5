# file: rtl/gate_control.sv
# expect: BENCH FAIL
# The early gap is taken two counts ahead.
# Survives because no case reaches the edge: every slot is taken a cycle
# early, and in no run does a plan word become valid within three cycles of
# its lead, so no slot changes between taken and skipped. Only a word that
# becomes valid in the cycle of its lead would tell.
s/^  assign lead_gap_next = lead - count - 1'b1;/  assign lead_gap_next = lead - count - 2'd2;/
