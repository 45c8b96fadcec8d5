# file: rtl/comparator.sv
# expect: the cycle of its rise
# viol_flag is set with the record's third word, a cycle before the last.
s/^  assign viol_set = word_write \& (step == 3'd6)$/  assign viol_set = word_write \& (step == 3'd5)/
