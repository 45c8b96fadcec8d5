// ============================================================================
// front_end.sv    sample port, differential products and sample power
// ============================================================================

module front_end
  import dwelltrack_pkg::*;
(
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic [63:0]                   smp_tdata,
  input  logic                          tvalid_reg,
  output logic [3:0][PRODUCT_WIDTH-1:0] diff_i,
  output logic [3:0][PRODUCT_WIDTH-1:0] diff_q,
  output logic [3:0][POWER_WIDTH-1:0]   sample_power
);

  localparam int FULL_WIDTH   = 17;
  localparam int SQUARE_WIDTH = 16;
  localparam int HALF_WIDTH   = PRODUCT_WIDTH + 1;

  logic [63:0]                   port_data;
  logic signed [FULL_WIDTH-1:0]  sample_i [4];
  logic signed [FULL_WIDTH-1:0]  sample_q [4];
  logic signed [FULL_WIDTH-1:0]  earlier_i [4];
  logic signed [FULL_WIDTH-1:0]  earlier_q [4];
  logic signed [7:0]             held_i [2];
  logic signed [7:0]             held_q [2];
  logic signed [HALF_WIDTH-1:0]  product_i [4];
  logic signed [HALF_WIDTH-1:0]  product_q [4];
  logic [SQUARE_WIDTH-1:0]       square_sum [4];
  logic [POWER_WIDTH-1:0]        power [4];

  // ==========================================================================
  // Port register and samples
  // ==========================================================================

  always_ff @(posedge clk) begin
    port_data <= smp_tdata;
  end

  // A beat without tvalid counts as four zero samples
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      sample_i[lane] = tvalid_reg ? FULL_WIDTH'(signed'(port_data[16*lane +: 8])) : '0;
      sample_q[lane] = tvalid_reg ? FULL_WIDTH'(signed'(port_data[16*lane+8 +: 8])) : '0;
    end
  end

  // Lanes 0 and 1 reach one symbol back into the previous beat
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      held_i[lane] <= 8'(sample_i[lane+2]);
      held_q[lane] <= 8'(sample_q[lane+2]);
    end
  end

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      earlier_i[lane] = FULL_WIDTH'(held_i[lane]);
      earlier_q[lane] = FULL_WIDTH'(held_q[lane]);
    end
    for (int lane = 2; lane < 4; lane++) begin
      earlier_i[lane] = sample_i[lane-2];
      earlier_q[lane] = sample_q[lane-2];
    end
  end

  // ==========================================================================
  // Products and powers
  // ==========================================================================

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      square_sum[lane] = SQUARE_WIDTH'(sample_i[lane] * sample_i[lane] + sample_q[lane] * sample_q[lane]);
    end
  end

  // Only bits 16:6 of a product sum can reach the rounded result, because the
  // rounding constant is bit 6 alone. The low bits are dropped here and the
  // rounding finishes as (sum[16:6] + 1) >>> 1.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      product_i[lane] <= HALF_WIDTH'((sample_i[lane] * earlier_i[lane] + sample_q[lane] * earlier_q[lane]) >>> 6);
      product_q[lane] <= HALF_WIDTH'((sample_q[lane] * earlier_i[lane] - sample_i[lane] * earlier_q[lane]) >>> 6);
      power[lane]     <= POWER_WIDTH'(square_sum[lane] >> 4);
    end
  end

  // Rounding to 10 bits
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      diff_i[lane]       <= PRODUCT_WIDTH'((product_i[lane] + HALF_WIDTH'(1)) >>> 1);
      diff_q[lane]       <= PRODUCT_WIDTH'((product_q[lane] + HALF_WIDTH'(1)) >>> 1);
      sample_power[lane] <= power[lane];
    end
  end

endmodule
