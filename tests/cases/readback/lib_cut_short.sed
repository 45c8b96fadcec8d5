# view: lib
# expect: the top session stopped
/^    pin("smp_tdata\[0\]") {$/,$d
