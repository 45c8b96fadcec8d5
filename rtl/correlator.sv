// ============================================================================
// correlator.sv    header correlator and peak search
// ============================================================================

module correlator
  import dwelltrack_pkg::*;
(
  input  logic                                clk,
  input  logic                                scan_en,
  input  logic                                rst_n,
  input  logic [3:0][PRODUCT_WIDTH-1:0]       diff_i,
  input  logic [3:0][PRODUCT_WIDTH-1:0]       diff_q,
  input  logic [3:0][HEADER_ENERGY_WIDTH-1:0] lane_energy,
  input  logic [3:0][TOTAL_WIDTH-1:0]         lane_total,
  input  logic [COUNT_WIDTH-1:0]              count,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]                         pattern,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [INDEX_WIDTH-1:0]              search_first,
  input  logic                                search_open,
  input  logic [31:0]                         threshold,
  output logic                                peak_done,
  output logic                                cand_new,
  output logic                                cand_start,
  output logic [INDEX_WIDTH-1:0]              cand_position,
  output logic [INDEX_WIDTH-1:0]              peak_index,
  output logic [MAG_WIDTH-1:0]                peak_mag,
  output logic                                peak_detected,
  output logic [ENERGY_WIDTH-1:0]             peak_energy,
  output logic [TOTAL_WIDTH-1:0]              peak_total
);

  // Products of the newest beat and the 2L - 2 products before them, newest first
  localparam int WINDOW  = 2 * CORR_LENGTH + 2;
  localparam int HISTORY = WINDOW - 4;

  logic [PRODUCT_WIDTH-1:0]          window_i [WINDOW];
  logic [PRODUCT_WIDTH-1:0]          window_q [WINDOW];
  logic [PRODUCT_WIDTH-1:0]          history_i [HISTORY];
  logic [PRODUCT_WIDTH-1:0]          history_q [HISTORY];
  logic signed [CORR_SUM_WIDTH-1:0]  sum_i [4];
  logic signed [CORR_SUM_WIDTH-1:0]  sum_q [4];
  logic [3:0][CORR_MAG_WIDTH-1:0]    lane_mag;

  // ==========================================================================
  // Delay line
  // ==========================================================================

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      window_i[3-lane] = diff_i[lane];
      window_q[3-lane] = diff_q[lane];
    end
    for (int tap = 0; tap < HISTORY; tap++) begin
      window_i[tap+4] = history_i[tap];
      window_q[tap+4] = history_q[tap];
    end
  end

  always_ff @(posedge clk) begin
    for (int tap = 0; tap < HISTORY; tap++) begin
      history_i[tap] <= window_i[tap];
      history_q[tap] <= window_q[tap];
    end
  end

  // ==========================================================================
  // Adder trees and magnitudes
  // ==========================================================================

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [CORR_LENGTH-1:0][PRODUCT_WIDTH-1:0] terms_i;
    logic [CORR_LENGTH-1:0][PRODUCT_WIDTH-1:0] terms_q;

    // Term k of lane p is product n - 2k, with n = 4c + p
    for (genvar term = 0; term < CORR_LENGTH; term++) begin : g_term
      assign terms_i[term] = window_i[3-lane+2*term];
      assign terms_q[term] = window_q[3-lane+2*term];
    end

    correlator_tree u_tree_i (
      .clk   (clk),
      .terms (terms_i),
      .signs (pattern[CORR_LENGTH-1:0]),
      .sum   (sum_i[lane])
    );

    correlator_tree u_tree_q (
      .clk   (clk),
      .terms (terms_q),
      .signs (pattern[CORR_LENGTH-1:0]),
      .sum   (sum_q[lane])
    );

    magnitude u_magnitude (
      .clk   (clk),
      .sum_i (sum_i[lane]),
      .sum_q (sum_q[lane]),
      .mag   (lane_mag[lane])
    );
  end

  // ==========================================================================
  // Peak search
  // ==========================================================================

  peak_search u_peak_search (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_n         (rst_n),
    .lane_mag      (lane_mag),
    .lane_energy   (lane_energy),
    .lane_total    (lane_total),
    .count         (count),
    .search_first  (search_first),
    .search_open   (search_open),
    .threshold     (threshold),
    .peak_done     (peak_done),
    .cand_new      (cand_new),
    .cand_start    (cand_start),
    .cand_position (cand_position),
    .peak_index    (peak_index),
    .peak_mag      (peak_mag),
    .peak_detected (peak_detected),
    .peak_energy   (peak_energy),
    .peak_total    (peak_total)
  );

endmodule
