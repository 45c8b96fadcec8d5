# file: rtl/comparator.sv
# expect: BENCH FAIL
# A new result does not stop the early enable of fg_checks.
# Survives as an equivalent mutant: go needs proc_valid at 0, so !go adds
# nothing to proc_valid.
s/^      checks_open <= !go \&\& proc_valid \&\& step == 3'd1;/      checks_open <= proc_valid \&\& step == 3'd1;/
