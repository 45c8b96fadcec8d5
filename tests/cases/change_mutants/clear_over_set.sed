# file: rtl/gate_control.sv
# expect: the cycle of its rise
# A clear in the cycle of an unmasked violation wins.
s/^    end else if (viol_set) begin/    end else if (viol_set \&\& !viol_clear) begin/
