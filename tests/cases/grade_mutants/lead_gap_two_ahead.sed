# file: rtl/gate_control.sv
# expect: BENCH FAIL record 72 is
# The early gap is taken two counts ahead.
# Every slot is taken a cycle early, and a frame sync trial of the tracking
# run that comes next to a take is credited to the other frame.
s/^  assign lead_gap_next = lead - count - 1'b1;/  assign lead_gap_next = lead - count - 2'd2;/
