# file: rtl/comparator.sv
# expect: BENCH FAIL
# The enable of u_comparator.g_wait[3].fg_wait held open. The statement stands for several
# instances, so the hold is set only in the scope of this one.
/^ *fine_gate fg_wait (/i\
    bit hold_fg_wait = $sformatf("%m") == "tb_dwelltrack.dut.u_comparator.g_wait[3]";
/^ *fine_gate fg_wait (/,/);/{/^ *\.enable /{s/\(\.enable *\)(\(.*\))/\1((\2) | hold_fg_wait)/}}
