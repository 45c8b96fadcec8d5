// ============================================================================
// power_meter.sv    header energy, running total and payload end
// ============================================================================

module power_meter
  import dwelltrack_pkg::*;
(
  input  logic                                clk,
  input  logic                                scan_en,
  input  logic                                rst_n,
  input  logic                                rst_pin_n,
  input  logic [COUNT_WIDTH-1:0]              count,
  input  logic [INDEX_WIDTH-1:0]              search_first,
  input  logic [3:0][POWER_WIDTH-1:0]         sample_power,
  input  logic [INDEX_WIDTH-1:0]              payload_end,
  input  logic                                payload_arm,
  output logic [3:0][HEADER_ENERGY_WIDTH-1:0] lane_energy,
  output logic [3:0][TOTAL_WIDTH-1:0]         lane_total,
  output logic                                payload_done,
  output logic [TOTAL_WIDTH-1:0]              payload_total
);

  // The sums work on the beat three cycles behind the front end, so that they
  // reach the lane maximum together with the magnitudes. The samples that
  // leave the header sum are taken a cycle early, LEAVE_TAP samples behind
  // the newest. The line shifts only the samples up to WRITE_TAP. A ring of
  // RING_BEATS entries then delays them by one edge per entry, and
  // each entry is clocked only in the cycle in which it is written.
  localparam int SUM_TAP      = 11;
  localparam int LEAVE_TAP    = SUM_TAP - 4 + 2 * CORR_LENGTH;
  localparam int RING_BEATS   = (LEAVE_TAP - SUM_TAP) / 4;
  localparam int WRITE_TAP    = LEAVE_TAP - 4 * RING_BEATS;
  localparam int LINE_LENGTH  = WRITE_TAP + 1;
  localparam int BEAT_WIDTH   = POWER_WIDTH + 2;

  // Beats from the first beat of the header sum to the beat of search_first,
  // by search_first[1:0]
  function automatic int restart_lag(int first_lane);
    return (2 * CORR_LENGTH - 1 - first_lane + 3) / 4;
  endfunction

  // Beats after the restart from which the sample leaving a lane was summed
  function automatic int leave_lag(int lane);
    return (2 * CORR_LENGTH - lane + 3) / 4;
  endfunction

  logic [POWER_WIDTH-1:0]         line [LINE_LENGTH];
  logic [RING_BEATS-1:0]          ring_write;
  logic [3:0][POWER_WIDTH-1:0]    entry_out [RING_BEATS];
  logic [3:0][POWER_WIDTH-1:0]    leave_beat;
  logic [COUNT_WIDTH-1:0]         lag;
  logic [COUNT_WIDTH-1:0]         since_restart;
  logic [3:0]                     leave_valid;
  logic                           restart;
  logic                           total_started;
  logic [HEADER_ENERGY_WIDTH-1:0] energy_base;
  logic [TOTAL_WIDTH-1:0]         total_base;

  logic [BEAT_WIDTH-1:0]          payload_next;
  logic [BEAT_WIDTH-1:0]          payload_prefix;
  logic                           payload_hit;
  logic                           payload_armed;
  logic                           payload_match;
  logic                           clk_payload_total;

  // ==========================================================================
  // Sample power line
  // ==========================================================================

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      line[3-lane] <= sample_power[lane];
    end
    for (int tap = 4; tap < LINE_LENGTH; tap++) begin
      line[tap] <= line[tap-4];
    end
  end

  // ==========================================================================
  // Ring of leaving samples
  // ==========================================================================

  // The entry under the write pointer is read before it is written again,
  // so it holds the samples of WRITE_TAP from RING_BEATS edges before.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_write <= RING_BEATS'(1);
    end else begin
      ring_write <= {ring_write[RING_BEATS-2:0], ring_write[RING_BEATS-1]};
    end
  end

  for (genvar entry = 0; entry < RING_BEATS; entry++) begin : g_ring
    logic                        clk_ring;
    logic [3:0][POWER_WIDTH-1:0] ring;

    fine_gate fg_ring (
      .clk         (clk),
      .enable      (ring_write[entry]),
      .test_enable (scan_en),
      .gated_clk   (clk_ring)
    );

    always_ff @(posedge clk_ring) begin
      for (int part = 0; part < 4; part++) begin
        ring[part] <= line[WRITE_TAP-part];
      end
    end

    assign entry_out[entry] = {4 * POWER_WIDTH{ring_write[entry]}} & ring;
  end

  always_comb begin
    leave_beat = '0;
    for (int entry = 0; entry < RING_BEATS; entry++) begin
      leave_beat = leave_beat | entry_out[entry];
    end
  end

  // ==========================================================================
  // Header sum restart
  // ==========================================================================

  // The header sum restarts at the beat holding search_first - 2L + 1, the
  // first sample of the earliest header. Until 2L samples have entered after
  // the restart, a leaving sample was never summed and is dropped. The
  // distance is formed for the beat whose leaving samples are taken next.
  always_comb begin
    lag = '0;
    for (int first_lane = 0; first_lane < 4; first_lane++) begin
      if (search_first[1:0] == 2'(first_lane)) begin
        lag = COUNT_WIDTH'(restart_lag(first_lane));
      end
    end
  end

  assign since_restart = count + lag - search_first[INDEX_WIDTH-1:2] - COUNT_WIDTH'(4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= 1'b0;
    end else begin
      restart <= since_restart == COUNT_WIDTH'(1);
    end
  end

  // Lanes with the same lag share one flag
  for (genvar lane = 0; lane < 4; lane++) begin : g_leave
    if (lane == 0 || leave_lag(lane) != leave_lag(lane - 1)) begin : g_flag
      logic open;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          open <= 1'b0;
        end else begin
          open <= $signed(since_restart) >= $signed(COUNT_WIDTH'(leave_lag(lane)));
        end
      end

      assign leave_valid[lane] = open;
    end else begin : g_shared
      assign leave_valid[lane] = leave_valid[lane-1];
    end
  end

  // The running total starts from zero at the first header restart after
  // reset, so it never carries the unknown state of the line.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_started <= 1'b0;
    end else if (restart) begin
      total_started <= 1'b1;
    end
  end

  // ==========================================================================
  // Header energy and running total
  // ==========================================================================

  assign energy_base = restart ? '0 : lane_energy[3];
  assign total_base  = total_started ? lane_total[3] : '0;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    localparam int PREFIX_WIDTH = POWER_WIDTH + $clog2(lane + 1);

    logic [PREFIX_WIDTH-1:0] leave_next;
    logic [PREFIX_WIDTH-1:0] leave_prefix;
    logic [PREFIX_WIDTH-1:0] enter_prefix;

    // Prefix sums of the leaving and entering samples
    always_comb begin
      leave_next   = '0;
      enter_prefix = '0;
      for (int part = 0; part <= lane; part++) begin
        leave_next   = leave_next + (leave_valid[part] ? PREFIX_WIDTH'(leave_beat[part]) : '0);
        enter_prefix = enter_prefix + PREFIX_WIDTH'(line[SUM_TAP-part]);
      end
    end

    always_ff @(posedge clk) begin
      leave_prefix <= leave_next;
    end

    always_ff @(posedge clk) begin
      lane_energy[lane] <= energy_base + HEADER_ENERGY_WIDTH'(enter_prefix) - HEADER_ENERGY_WIDTH'(leave_prefix);
      lane_total[lane]  <= total_base + TOTAL_WIDTH'(enter_prefix);
    end
  end

  // ==========================================================================
  // Payload end
  // ==========================================================================

  // The total at payload_end is taken a cycle before the lane totals reach
  // it, from the total of the beat before and the prefix of payload_end's beat.
  always_comb begin
    payload_next = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (2'(lane) <= payload_end[1:0]) begin
        payload_next = payload_next + BEAT_WIDTH'(line[3-lane]);
      end
    end
  end

  assign payload_hit = count - payload_end[INDEX_WIDTH-1:2] == COUNT_WIDTH'(PAYLOAD_LATENCY - 2);

  always_ff @(posedge clk) begin
    payload_prefix <= payload_next;
  end

  // The total loads once per payload
  fine_gate fg_payload_total (
    .clk         (clk),
    .enable      (payload_match),
    .test_enable (scan_en),
    .gated_clk   (clk_payload_total)
  );

  always_ff @(posedge clk_payload_total) begin
    payload_total <= total_base + TOTAL_WIDTH'(g_lane[3].enter_prefix) + TOTAL_WIDTH'(payload_prefix);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload_armed <= 1'b0;
      payload_match <= 1'b0;
      payload_done  <= 1'b0;
    end else begin
      payload_armed <= payload_arm | (payload_armed & ~payload_hit);
      payload_match <= payload_armed & payload_hit;
      payload_done  <= payload_match;
    end
  end

  // The checks are off while the reset pin or its synchronized copy is low.
  // The pin is needed because in simulation the synchronized reset can start
  // high and fall only at the first clock edge.

  // One payload at a time, written at least eight cycles ahead of its beat
  assert property (@(posedge clk) disable iff (!rst_n || !rst_pin_n) payload_arm |-> !payload_armed);
  assert property (@(posedge clk) disable iff (!rst_n || !rst_pin_n)
    payload_arm |=> $signed(payload_end[INDEX_WIDTH-1:2] - count) >= 7);

endmodule
