# file: rtl/tracker.sv
# expect: FLAG: viol_flag is 1, expected 0
# The masks are taken one bit low, from bits 25 to 23 of the load.
s/^      viol_mask  <= load_loop\[26:24\];/      viol_mask  <= load_loop[25:23];/
