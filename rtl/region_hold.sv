// ============================================================================
// region_hold.sv    request flop that holds a regional gate open
// ============================================================================

module region_hold (
  input  logic clk,
  input  logic rst_n,
  input  logic set,
  input  logic clear,
  input  logic keep,
  output logic hold
);

  logic end_pending;

  // The flop sits on the gated clock of its own region, so it can keep the
  // gate open but never open it. Opening comes from the free-running compare
  // on set, which therefore wins over a clear in the same cycle. An end that
  // comes while keep is 1 waits for the first cycle with keep 0, and a set
  // drops it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold        <= 1'b0;
      end_pending <= 1'b0;
    end else if (set) begin
      hold        <= 1'b1;
      end_pending <= 1'b0;
    end else if (keep) begin
      end_pending <= end_pending | clear;
    end else if (clear || end_pending) begin
      hold        <= 1'b0;
      end_pending <= 1'b0;
    end
  end

endmodule
