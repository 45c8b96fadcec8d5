# file: rtl/sram_512x32.sv
# expect: BENCH FAIL
# The enable of u_plan_a.fg_port0 held low. The statement stands for several
# instances, so the hold is set only in the scope of this one.
27i\
  bit hold_fg_port0 = $sformatf("%m") == "tb_dwelltrack.dut.u_plan_a";
27,/);/{/^ *\.enable /{s/\(\.enable *\)(\(.*\))/\1((\2) \& !hold_fg_port0)/}}
