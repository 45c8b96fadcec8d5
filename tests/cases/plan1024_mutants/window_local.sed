# file: rtl/register_port.sv
# expect: READ: read 800 gave
# Window decode: the register port answers PLAN_HIGH itself, as an unlisted
# address, and never sends it to clk_smp.
s/^  localparam logic \[11:0\] SMP_LAST     = 12'h9ff;/  localparam logic [11:0] SMP_LAST     = 12'h7ff;/
