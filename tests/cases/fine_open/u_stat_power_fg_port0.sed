# file: rtl/sram_256x32.sv
# expect: BENCH FAIL
# The enable of u_stat_power.fg_port0 held open. The statement stands for several
# instances, so the hold is set only in the scope of this one.
/^ *fine_gate fg_port0 (/i\
  bit hold_fg_port0 = $sformatf("%m") == "tb_dwelltrack.dut.u_stat_power";
/^ *fine_gate fg_port0 (/,/);/{/^ *\.enable /{s/\(\.enable *\)(\(.*\))/\1((\2) | hold_fg_port0)/}}
