// ============================================================================
// magnitude.sv    squared magnitude of one lane's correlation
// ============================================================================

module magnitude
  import dwelltrack_pkg::*;
(
  input  logic                             clk,
  input  logic signed [CORR_SUM_WIDTH-1:0] sum_i,
  input  logic signed [CORR_SUM_WIDTH-1:0] sum_q,
  output logic [CORR_MAG_WIDTH-1:0]        mag
);

  logic signed [CORR_MAG_WIDTH-1:0] wide_i;
  logic signed [CORR_MAG_WIDTH-1:0] wide_q;

  assign wide_i = CORR_MAG_WIDTH'(sum_i);
  assign wide_q = CORR_MAG_WIDTH'(sum_q);

  always_ff @(posedge clk) begin
    mag <= wide_i * wide_i + wide_q * wide_q;
  end

endmodule
