# file: rtl/power_meter.sv
# expect: BENCH FAIL
# The enable of u_meter.g_slot[3].fg_total held low. The statement stands for several
# instances, so the hold is set only in the scope of this one.
/^ *fine_gate fg_total (/i\
    bit hold_fg_total = $sformatf("%m") == "tb_dwelltrack.dut.u_meter.g_slot[3]";
/^ *fine_gate fg_total (/,/);/{/^ *\.enable /{s/\(\.enable *\)(\(.*\))/\1((\2) \& !hold_fg_total)/}}
