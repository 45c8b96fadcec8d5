# file: rtl/comparator.sv
# expect: BENCH FAIL
# The early enable of fg_checks ignores proc_valid.
# Survives as an equivalent mutant: step leaves 0 only while proc_valid is 1
# and stops at 7 when proc_valid falls, so step is 1 only with proc_valid at
# 1.
s/^      checks_open <= !go \&\& proc_valid \&\& step == 3'd1;/      checks_open <= !go \&\& step == 3'd1;/
