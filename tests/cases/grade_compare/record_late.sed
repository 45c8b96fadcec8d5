# file: rtl/comparator.sv
# The four words are written in steps 4 to 7, a cycle late, and the flag
# follows the last of them.
s/^  assign word       = 2'(step - 3'd3);$/  assign word       = 2'(step - 3'd4);/
s/(step >= 3'd3) \& (step <= 3'd6);$/(step >= 3'd4) \& (step <= 3'd7);/
s/^  assign viol_set = word_write \& (step == 3'd6)$/  assign viol_set = word_write \& (step == 3'd7)/
