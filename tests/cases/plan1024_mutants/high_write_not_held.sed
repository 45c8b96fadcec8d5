# file: rtl/sram_arbiter.sv
# expect: BENCH FAIL record
# A PLAN_HIGH write does not wait for a pending swap and lands in the bank that goes live.
s/^  assign plan_free    = ~(request_write & swap_pending);/  assign plan_free    = ~(request_write \& swap_pending \& ~req_addr[11]);/
