# A unit after the value, which the table does not take
s/^record_write     0$/record_write     0 cycles/
