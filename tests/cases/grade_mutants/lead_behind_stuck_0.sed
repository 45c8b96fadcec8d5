# file: rtl/gate_control.sv
# expect: op 29 READ: read 002 gave
# A slot whose lead has passed is never taken.
s/^      lead_behind_next <= lead_gap_next\[COUNT_WIDTH-1\];/      lead_behind_next <= 1'b0;/
