# file: rtl/comparator.sv
# expect: viol_flag set by a record dropped for want of a free bank
# A record dropped for want of a free bank sets the flag like a written one.
s/^  assign viol_set = word_write \& (step == 3'd6)/  assign viol_set = proc_valid \& (step == 3'd6)/
