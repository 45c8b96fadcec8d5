# file: rtl/tracker.sv
# expect: FLAG: viol_flag is 1, expected 0
# The tracker keeps its reset masks through every load.
s/^      viol_mask  <= load_loop\[26:24\];/      viol_mask  <= viol_mask;/
