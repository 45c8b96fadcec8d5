# file: rtl/comparator.sv
# expect: BENCH FAIL record
# Record field: frame count bit 4 is written as 0 in word 0.
s/^                            expected, measured, beam, slot, frame};/                            expected, measured, beam, slot, 1'b0, frame[FRAME_WIDTH-2:0]};/
