# file: rtl/gate_control.sv
# expect: BENCH FAIL record
# The plan depth is taken only when the sequencer starts, so a change while it runs never acts.
/^    end else if (start || wrap) begin$/{N;s/(start || wrap) begin\n      long_frame <= long_plan;/(start) begin\n      long_frame <= long_plan;/}
