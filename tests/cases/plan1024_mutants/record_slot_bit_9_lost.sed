# file: rtl/comparator.sv
# expect: BENCH FAIL record
# Record word 0 drops bit 9 of the slot number.
s/^                            expected, measured, beam, slot, frame};/                            expected, measured, beam, 1'b0, slot[SLOT_WIDTH-2:0], frame};/
