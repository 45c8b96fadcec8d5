// ============================================================================
// peak_search.sv    four-lane maximum and running peak over the window
// ============================================================================

module peak_search
  import dwelltrack_pkg::*;
(
  input  logic                                clk,
  input  logic                                scan_en,
  input  logic                                rst_n,
  input  logic [3:0][CORR_MAG_WIDTH-1:0]      lane_mag,
  input  logic [3:0][HEADER_ENERGY_WIDTH-1:0] lane_energy,
  input  logic [3:0][TOTAL_WIDTH-1:0]         lane_total,
  input  logic [COUNT_WIDTH-1:0]              count,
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

  // Beats after the one holding search_first; the search spans 128 samples
  localparam int LAST_BEAT  = 32;

  // The lane flags are formed in the cycle before the lane maximum, and the
  // running peak works one cycle after it.
  localparam int FLAG_DELAY = PEAK_LATENCY - 3;
  localparam int PEAK_DELAY = PEAK_LATENCY - 1;

  logic [COUNT_WIDTH-1:0]         beat_offset;
  logic [1:0]                     first_lane;
  logic                           in_window;
  logic                           at_first;
  logic                           at_last;
  logic [3:0]                     valid_next;

  logic [3:0]                     lane_valid;
  logic                           max_first;
  logic                           max_last;
  logic [3:0]                     lane_wins;
  logic [CORR_MAG_WIDTH-1:0]      max_mag;
  logic [HEADER_ENERGY_WIDTH-1:0] max_energy;
  logic [TOTAL_WIDTH-1:0]         max_total;

  logic                           cand_valid;
  logic                           cand_first;
  logic                           cand_last;
  logic [CORR_MAG_WIDTH-1:0]      cand_mag;
  logic [1:0]                     cand_lane;
  logic [HEADER_ENERGY_WIDTH-1:0] cand_energy;
  logic [TOTAL_WIDTH-1:0]         cand_total;
  logic [INDEX_WIDTH-1:0]         cand_index;
  logic                           cand_wins;

  logic [CORR_MAG_WIDTH-1:0]      best_mag;
  logic [INDEX_WIDTH-1:0]         best_index;
  logic [HEADER_ENERGY_WIDTH-1:0] best_energy;
  logic [TOTAL_WIDTH-1:0]         best_total;
  logic [CORR_MAG_WIDTH-1:0]      found_mag;
  logic [HEADER_ENERGY_WIDTH-1:0] found_energy;

  // Fine gates
  logic                           clk_best;
  logic                           clk_found;

  // ==========================================================================
  // Search window
  // ==========================================================================

  assign first_lane  = search_first[1:0];
  assign beat_offset = count - search_first[INDEX_WIDTH-1:2] - COUNT_WIDTH'(FLAG_DELAY);
  // Only an open window is searched: a window given up keeps its
  // search_first while the regions may stay open for the next dwell
  assign at_first    = search_open & (beat_offset == '0);
  assign at_last     = search_open & (beat_offset == COUNT_WIDTH'(LAST_BEAT));
  assign in_window   = search_open & (beat_offset <= COUNT_WIDTH'(LAST_BEAT));

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      valid_next[lane] = in_window & ~(at_first & (2'(lane) < first_lane)) & ~(at_last & (2'(lane) > first_lane));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= '0;
      max_first  <= 1'b0;
      max_last   <= 1'b0;
    end else begin
      lane_valid <= valid_next;
      max_first  <= at_first;
      max_last   <= at_last;
    end
  end

  // ==========================================================================
  // Four-lane maximum
  // ==========================================================================

  // The earlier lane wins a tie. A lane outside the window never wins, and
  // its magnitude is not looked at.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_wins[lane] = lane_valid[lane];
      for (int other = 0; other < lane; other++) begin
        lane_wins[lane] = lane_wins[lane] & ~(lane_valid[other] & (lane_mag[other] >= lane_mag[lane]));
      end
      for (int other = lane + 1; other < 4; other++) begin
        lane_wins[lane] = lane_wins[lane] & (~lane_valid[other] | (lane_mag[lane] >= lane_mag[other]));
      end
    end
  end

  always_comb begin
    max_mag    = '0;
    max_energy = '0;
    max_total  = '0;
    for (int lane = 0; lane < 4; lane++) begin
      max_mag    = max_mag | ({CORR_MAG_WIDTH{lane_wins[lane]}} & lane_mag[lane]);
      max_energy = max_energy | ({HEADER_ENERGY_WIDTH{lane_wins[lane]}} & lane_energy[lane]);
      max_total  = max_total | ({TOTAL_WIDTH{lane_wins[lane]}} & lane_total[lane]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      cand_first <= 1'b0;
      cand_last  <= 1'b0;
    end else begin
      cand_valid <= |lane_valid;
      cand_first <= max_first;
      cand_last  <= max_last;
    end
  end

  always_ff @(posedge clk) begin
    cand_mag    <= max_mag;
    cand_lane   <= {lane_wins[3] | lane_wins[2], lane_wins[3] | lane_wins[1]};
    cand_energy <= max_energy;
    cand_total  <= max_total;
  end

  // ==========================================================================
  // Running peak
  // ==========================================================================

  // A later position must be strictly larger, so the earliest of equal
  // magnitudes is kept.
  assign cand_index = {count - COUNT_WIDTH'(PEAK_DELAY), cand_lane};
`ifdef DWELLTRACK_100
  // The 100 MHz grade forms cand_wins, the enable of fg_best, a cycle early
  // (specification, section 16.3). The candidate of the next cycle is the
  // winning lane's magnitude, and the best of the next cycle is the present
  // candidate if it wins, else the present best. Each lane is compared with
  // both in parallel with the four-lane maximum, and the winning lane's
  // compare is taken.
  logic [3:0] lane_over_cand;
  logic [3:0] lane_over_best;
  logic       wins_next;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_over_cand[lane] = lane_mag[lane] > cand_mag;
      lane_over_best[lane] = lane_mag[lane] > best_mag;
    end
  end

  assign wins_next = (|lane_valid) & (max_first | (cand_wins ? |(lane_wins & lane_over_cand)
                                                             : |(lane_wins & lane_over_best)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_wins <= 1'b0;
    end else begin
      cand_wins <= wins_next;
    end
  end
`else
  assign cand_wins  = cand_valid & (cand_first | (cand_mag > best_mag));
`endif

  fine_gate fg_best (
    .clk         (clk),
    .enable      (cand_wins),
    .test_enable (scan_en),
    .gated_clk   (clk_best)
  );

  always_ff @(posedge clk_best) begin
    best_mag    <= cand_mag;
    best_index  <= cand_index;
    best_energy <= cand_energy;
    best_total  <= cand_total;
  end

  // Results hold until the next search ends
  fine_gate fg_found (
    .clk         (clk),
    .enable      (cand_last),
    .test_enable (scan_en),
    .gated_clk   (clk_found)
  );

  always_ff @(posedge clk_found) begin
    found_mag    <= cand_wins ? cand_mag : best_mag;
    peak_index   <= cand_wins ? cand_index : best_index;
    found_energy <= cand_wins ? cand_energy : best_energy;
    peak_total   <= cand_wins ? cand_total : best_total;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_done     <= 1'b0;
      peak_detected <= 1'b0;
    end else begin
      peak_done <= cand_last;
      if (cand_last) begin
        peak_detected <= cand_wins ? (32'(cand_mag) >= threshold) : (32'(best_mag) >= threshold);
      end
    end
  end

  // The running peak as it forms, for the meter's payload ends
  assign cand_new      = cand_wins;
  assign cand_start    = cand_valid & cand_first;
  assign cand_position = cand_index;

  assign peak_mag    = MAG_WIDTH'(found_mag);
  assign peak_energy = ENERGY_WIDTH'(found_energy);

endmodule
