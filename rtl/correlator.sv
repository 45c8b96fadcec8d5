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
  input  logic [31:0]                         threshold,
  output logic                                peak_done,
  output logic [INDEX_WIDTH-1:0]              peak_index,
  output logic [MAG_WIDTH-1:0]                peak_mag,
  output logic                                peak_detected,
  output logic [ENERGY_WIDTH-1:0]             peak_energy,
  output logic [TOTAL_WIDTH-1:0]              peak_total
);

  // Products of the newest beat and the 2L - 2 products before them, newest first
  localparam int WINDOW        = 2 * CORR_LENGTH + 2;
  localparam int HISTORY       = WINDOW - 4;

  // Beats of the search after the one holding search_first
  localparam int LAST_BEAT     = 32;

  // History loads that carry a product from the newest beat to the last term
  localparam int HISTORY_LOADS = (WINDOW - 1) / 4;

  logic [PRODUCT_WIDTH-1:0]          window_i [WINDOW];
  logic [PRODUCT_WIDTH-1:0]          window_q [WINDOW];
  logic [PRODUCT_WIDTH-1:0]          history_i [HISTORY];
  logic [PRODUCT_WIDTH-1:0]          history_q [HISTORY];
  logic signed [CORR_SUM_WIDTH-1:0]  sum_i [4];
  logic signed [CORR_SUM_WIDTH-1:0]  sum_q [4];
  logic [3:0][CORR_MAG_WIDTH-1:0]    lane_mag;

  logic [COUNT_WIDTH-1:0]            history_offset;
  logic                              history_next;
  logic                              history_open;
  logic                              clk_history;
  logic [COUNT_WIDTH-1:0]            group_offset;
  logic                              group_next;
  logic                              group_open;
  logic                              pair_open;
  logic                              sum_open;
  logic                              mag_open;
  logic                              clk_group;
  logic                              clk_pair;
  logic                              clk_sum;
  logic                              clk_mag;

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

  // The trees read the history only in the first stage's window, for which
  // the products are shifted in over the HISTORY_LOADS edges before it. The
  // line holds at all other edges, so the first-stage adders then see only
  // the newest products change. The flag is formed a cycle ahead. This
  // relies on the correlator clock starting at the open target, 21 beats
  // before the beat of search_first, four edges ahead of the first load
  // that the search reads.
  assign history_offset = count - search_first[INDEX_WIDTH-1:2] + COUNT_WIDTH'(HISTORY_LOADS - FE_LATENCY + 1);
  assign history_next   = history_offset <= COUNT_WIDTH'(HISTORY_LOADS + LAST_BEAT - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_open <= 1'b0;
    end else begin
      history_open <= history_next;
    end
  end

  fine_gate fg_history (
    .clk         (clk),
    .enable      (history_open),
    .test_enable (scan_en),
    .gated_clk   (clk_history)
  );

  always_ff @(posedge clk_history) begin
    for (int tap = 0; tap < HISTORY; tap++) begin
      history_i[tap] <= window_i[tap];
      history_q[tap] <= window_q[tap];
    end
  end

  // ==========================================================================
  // Tree and magnitude loads
  // ==========================================================================

  // The peak search looks only at the magnitudes of beats search_first >> 2
  // to LAST_BEAT after it. Beat c enters the first tree stage at the edge
  // that ends cycle c + FE_LATENCY, and each later stage one edge after the
  // one before, so every stage holds outside its own window of LAST_BEAT + 1
  // edges. The flags are formed a cycle ahead, like that of the history.
  assign group_offset = count - search_first[INDEX_WIDTH-1:2] - COUNT_WIDTH'(FE_LATENCY - 1);
  assign group_next   = group_offset <= COUNT_WIDTH'(LAST_BEAT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_open <= 1'b0;
      pair_open  <= 1'b0;
      sum_open   <= 1'b0;
      mag_open   <= 1'b0;
    end else begin
      group_open <= group_next;
      pair_open  <= group_open;
      sum_open   <= pair_open;
      mag_open   <= sum_open;
    end
  end

  fine_gate fg_group (
    .clk         (clk),
    .enable      (group_open),
    .test_enable (scan_en),
    .gated_clk   (clk_group)
  );

  fine_gate fg_pair (
    .clk         (clk),
    .enable      (pair_open),
    .test_enable (scan_en),
    .gated_clk   (clk_pair)
  );

  fine_gate fg_sum (
    .clk         (clk),
    .enable      (sum_open),
    .test_enable (scan_en),
    .gated_clk   (clk_sum)
  );

  fine_gate fg_mag (
    .clk         (clk),
    .enable      (mag_open),
    .test_enable (scan_en),
    .gated_clk   (clk_mag)
  );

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
      .clk_group (clk_group),
      .clk_pair  (clk_pair),
      .clk_sum   (clk_sum),
      .terms     (terms_i),
      .signs     (pattern[CORR_LENGTH-1:0]),
      .sum       (sum_i[lane])
    );

    correlator_tree u_tree_q (
      .clk_group (clk_group),
      .clk_pair  (clk_pair),
      .clk_sum   (clk_sum),
      .terms     (terms_q),
      .signs     (pattern[CORR_LENGTH-1:0]),
      .sum       (sum_q[lane])
    );

    magnitude u_magnitude (
      .clk   (clk_mag),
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
    .scan_en     (scan_en),
    .rst_n         (rst_n),
    .lane_mag      (lane_mag),
    .lane_energy   (lane_energy),
    .lane_total    (lane_total),
    .count         (count),
    .search_first  (search_first),
    .threshold     (threshold),
    .peak_done     (peak_done),
    .peak_index    (peak_index),
    .peak_mag      (peak_mag),
    .peak_detected (peak_detected),
    .peak_energy   (peak_energy),
    .peak_total    (peak_total)
  );

endmodule
