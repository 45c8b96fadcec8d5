# file: rtl/power_meter.sv
# expect: BENCH FAIL
# The enable of u_meter.g_slot[3].fg_end held low. The statement stands for several
# instances, so the hold is set only in the scope of this one.
/^ *fine_gate fg_end (/i\
    bit hold_fg_end = $sformatf("%m") == "tb_dwelltrack.dut.u_meter.g_slot[3]";
/^ *fine_gate fg_end (/,/);/{/^ *\.enable /{s/\(\.enable *\)(\(.*\))/\1((\2) \& !hold_fg_end)/}}
