// ============================================================================
// reset_sync.sv    reset synchronizer with scan bypass
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Shift mode takes the reset straight from its pin
  assign rst_n = test_mode ? rst_pin_n : stage[1];

endmodule
