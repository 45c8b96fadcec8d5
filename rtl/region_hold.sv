// ============================================================================
// region_hold.sv    request flop that holds a regional gate open
// ============================================================================

module region_hold (
  input  logic clk,
  input  logic rst_n,
  input  logic set,
  input  logic clear,
  output logic hold
);

  // The flop sits on the gated clock of its own region, so it can keep the
  // gate open but never open it. Opening comes from the free-running compare
  // on set, which therefore wins over a clear in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else if (set) begin
      hold <= 1'b1;
    end else if (clear) begin
      hold <= 1'b0;
    end
  end

endmodule
