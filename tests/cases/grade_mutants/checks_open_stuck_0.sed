# file: rtl/comparator.sv
# expect: DRAIN timed out with 0 of 64 records
# The early enable of fg_checks never opens it.
s/^      checks_open <= !go \&\& proc_valid \&\& step == 3'd1;/      checks_open <= 1'b0;/
