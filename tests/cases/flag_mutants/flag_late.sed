# file: rtl/comparator.sv
# expect: the cycle of its rise
# viol_set leaves a register, so viol_flag rises two cycles after the
# record's last word is written.
s/^  assign viol_set = word_write \& (step == 3'd6)$/  logic viol_now;\n\n  always_ff @(posedge clk or negedge rst_n) begin\n    if (!rst_n) begin\n      viol_set <= 1'b0;\n    end else begin\n      viol_set <= viol_now;\n    end\n  end\n\n  assign viol_now = word_write \& (step == 3'd6)/
