# file: rtl/gate_control.sv
# expect: op 29 READ: read 002 gave
# The early behind flag is inverted.
s/^      lead_behind_next <= lead_gap_next\[COUNT_WIDTH-1\];/      lead_behind_next <= ~lead_gap_next[COUNT_WIDTH-1];/
