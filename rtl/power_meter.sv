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
  output logic [3:0][HEADER_ENERGY_WIDTH-1:0] lane_energy,
  output logic [3:0][TOTAL_WIDTH-1:0]         lane_total,

  // Running peak of the search and the slot length of its dwell
  input  logic                                cand_new,
  input  logic                                cand_start,
  input  logic [INDEX_WIDTH-1:0]              cand_position,
  input  logic                                peak_done,
  input  logic [15:0]                         payload_length,

  // Payload totals, one slot per dwell in dwell order
  input  logic [1:0]                          payload_slot,
  output logic [PAYLOAD_SLOTS-1:0]            payload_ready,
  output logic [TOTAL_WIDTH-1:0]              payload_total,
  output logic                                payload_wait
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
  // distance is formed for the beat whose leaving samples are taken next. A
  // window opened late, after its restart beat, finds the meter open since
  // the window before, so the sum runs on without a restart and every
  // leaving sample is taken.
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
      restart <= (since_restart == COUNT_WIDTH'(1)) & ~leave_valid[0];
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
          open <= ($signed(since_restart) >= $signed(COUNT_WIDTH'(leave_lag(lane))))
                | (open & (since_restart != '0));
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
  // Payload ends
  // ==========================================================================

  // Each dwell takes the next of PAYLOAD_SLOTS slots at the first position
  // of its search, and its slot follows the running peak: a new peak moves
  // the end to position + 4 len - 2L. An end at least 20 samples after its
  // position is taken a cycle before the lane totals reach it, like a
  // payload end known early. A shorter span can end before the peak is
  // known, so its end is taken from the lane totals as they reach the lane
  // maximum, two cycles later, and in the cycle of the peak itself when the
  // end lies in the next beat. A slot keeps the cycle of its hit and the
  // end's lane, and its adders and compares see their operands only when
  // they are used. Four slots are enough: with o_b + phi within 256 samples,
  // e within 64 and dwells at the minimum spacing, the fourth dwell after
  // a dwell starts its search at least 256 samples after that dwell's
  // payload end (192 after a sync 16 cycles early).
  localparam int SPAN_WIDTH = 18;
  localparam int SHORT_SPAN = 20;
  localparam int EARLY_HIT  = PAYLOAD_LATENCY - 2;
  localparam int LATE_HIT   = PEAK_LATENCY - 2;

  logic [SPAN_WIDTH-1:0]  span;
  logic                   span_empty;
  logic                   span_short;
  logic [SPAN_WIDTH-1:0]  live_reach;
  logic [SPAN_WIDTH-1:0]  live_step;
  logic [1:0]             live_lane;
  logic [COUNT_WIDTH-1:0] live_hit;
  logic [COUNT_WIDTH-1:0] moved_count;
  logic [1:0]             live;
  logic                   live_moved;
  logic [BEAT_WIDTH-1:0]  prefix [4];
  logic [TOTAL_WIDTH-1:0] early_base;

  assign span       = {payload_length, 2'b00} - SPAN_WIDTH'(2 * CORR_LENGTH);
  assign span_empty = {payload_length, 1'b0} <= 17'(CORR_LENGTH);
  assign span_short = span < SPAN_WIDTH'(SHORT_SPAN);
  assign live_moved = cand_new & ~span_empty;

  // The peak lies PEAK_LATENCY - 1 beats behind the count, so its end's
  // beat plus the hit's lag is the count plus the beats from the peak to
  // the end, less PEAK_LATENCY - 1, plus the lag
  assign live_reach  = {{(SPAN_WIDTH-2){1'b0}}, cand_position[1:0]} + span;
  assign live_step   = live_reach >> 2;
  assign live_lane   = live_reach[1:0];
  assign moved_count = {COUNT_WIDTH{live_moved}} & count;
  assign live_hit    = moved_count + COUNT_WIDTH'(live_step)
                     + COUNT_WIDTH'((span_short ? LATE_HIT : EARLY_HIT) - (PEAK_LATENCY - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= '0;
    end else if (peak_done) begin
      live <= (live == 2'(PAYLOAD_SLOTS - 1)) ? 2'd0 : live + 1'b1;
    end
  end

  // Capture values, formed only in a cycle in which a slot takes one: the
  // lane prefixes of the beat behind the line's head, which holds the end's
  // beat in the cycle after an early hit, and the lane totals of the late
  // path
  logic [PAYLOAD_SLOTS-1:0]       early_any;
  logic [PAYLOAD_SLOTS-1:0]       late_any;
  logic [3:0][POWER_WIDTH-1:0]    early_beat;
  logic [3:0][TOTAL_WIDTH-1:0]    late_totals;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      early_beat[lane]  = {POWER_WIDTH{|early_any}} & line[7-lane];
      late_totals[lane] = {TOTAL_WIDTH{|late_any}} & lane_total[lane];
    end
    for (int lane = 0; lane < 4; lane++) begin
      prefix[lane] = (lane == 0) ? BEAT_WIDTH'(early_beat[0])
                                 : prefix[lane-1] + BEAT_WIDTH'(early_beat[lane]);
    end
  end

  assign early_base = {TOTAL_WIDTH{|early_any}} & (total_base + TOTAL_WIDTH'(g_lane[3].enter_prefix));

  logic [TOTAL_WIDTH-1:0]   slot_totals [PAYLOAD_SLOTS];
  logic [PAYLOAD_SLOTS-1:0] slot_pending;

  for (genvar slot = 0; slot < PAYLOAD_SLOTS; slot++) begin : g_slot
    logic                   is_live;
    logic                   alloc;
    logic                   moved;
    logic                   armed;
    logic                   short_span;
    logic                   done;
    logic [COUNT_WIDTH-1:0] hit_at;
    logic [1:0]             end_lane;
    logic [COUNT_WIDTH-1:0] pending_count;
    logic                   hit;
    logic                   early_match;
    logic                   late_now;
    logic                   late_hit;
    logic [1:0]             late_lane;
    logic [TOTAL_WIDTH-1:0] early_total;
    logic [TOTAL_WIDTH-1:0] late_total;
    logic                   clk_end;
    logic                   clk_total;
    logic [TOTAL_WIDTH-1:0] total;

    assign is_live = live == 2'(slot);
    assign alloc   = is_live & cand_start;
    assign moved   = is_live & live_moved;

    fine_gate fg_end (
      .clk         (clk),
      .enable      (alloc | moved),
      .test_enable (scan_en),
      .gated_clk   (clk_end)
    );

    always_ff @(posedge clk_end) begin
      if (alloc) begin
        short_span <= span_short;
      end
      if (moved) begin
        hit_at   <= live_hit;
        end_lane <= live_lane;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        armed <= 1'b0;
      end else if (alloc) begin
        armed <= ~span_empty;
      end
    end

    assign pending_count = {COUNT_WIDTH{armed & ~done}} & count;
    assign hit           = armed & ~done & ~moved & (pending_count == hit_at);

    // Early path: the hit comes a cycle before the lane totals reach the end
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        early_match <= 1'b0;
      end else begin
        early_match <= hit & ~short_span;
      end
    end

    // Late path: the lane totals of the end's beat, in the cycle of the
    // peak when the end lies in the next beat
    assign late_now  = moved & span_short & (live_step == SPAN_WIDTH'(1));
    assign late_hit  = late_now | (hit & short_span);
    assign late_lane = late_now ? live_lane : end_lane;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        done <= 1'b0;
      end else if (late_hit) begin
        done <= 1'b1;
      end else if (alloc | moved) begin
        done <= 1'b0;
      end else if (early_match) begin
        done <= 1'b1;
      end
    end

    assign early_any[slot] = early_match;
    assign late_any[slot]  = late_hit;
    assign early_total     = early_base + TOTAL_WIDTH'({BEAT_WIDTH{early_match}} & prefix[end_lane]);
    assign late_total      = {TOTAL_WIDTH{late_hit}} & late_totals[late_lane];

    fine_gate fg_total (
      .clk         (clk),
      .enable      (early_match | late_hit),
      .test_enable (scan_en),
      .gated_clk   (clk_total)
    );

    always_ff @(posedge clk_total) begin
      total <= late_hit ? late_total : early_total;
    end

    assign slot_totals[slot] = total;

    assign payload_ready[slot] = done;
    assign slot_pending[slot]  = armed & ~done;
  end

  always_comb begin
    payload_total = slot_totals[0];
    for (int slot = 1; slot < PAYLOAD_SLOTS; slot++) begin
      if (payload_slot == 2'(slot)) begin
        payload_total = slot_totals[slot];
      end
    end
  end

  assign payload_wait = |slot_pending;

  // The checks are off while the reset pin or its synchronized copy is low.
  // The pin is needed because in simulation the synchronized reset can start
  // high and fall only at the first clock edge.

  // An end is never behind the path that takes it, and a slot is taken
  // again only after its payload
  for (genvar slot = 0; slot < PAYLOAD_SLOTS; slot++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n || !rst_pin_n)
      g_slot[slot].moved && !span_short |-> live_step >= SPAN_WIDTH'(PEAK_LATENCY - EARLY_HIT));
    assert property (@(posedge clk) disable iff (!rst_n || !rst_pin_n)
      g_slot[slot].moved && span_short |-> live_step != '0);
    assert property (@(posedge clk) disable iff (!rst_n || !rst_pin_n)
      g_slot[slot].alloc |-> !(g_slot[slot].armed && !g_slot[slot].done));
  end

endmodule
