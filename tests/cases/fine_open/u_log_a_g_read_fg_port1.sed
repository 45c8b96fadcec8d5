# file: rtl/sram_512x32.sv
# expect: BENCH FAIL
# The enable of u_log_a.g_read.fg_port1 held open. The statement stands for several
# instances, so the hold is set only in the scope of this one.
/^ *fine_gate fg_port1 (/i\
    bit hold_fg_port1 = $sformatf("%m") == "tb_dwelltrack.dut.u_log_a.g_read";
/^ *fine_gate fg_port1 (/,/);/{/^ *\.enable /{s/\(\.enable *\)(\(.*\))/\1((\2) | hold_fg_port1)/}}
