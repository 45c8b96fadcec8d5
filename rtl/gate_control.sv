// ============================================================================
// gate_control.sv    dwell counter, plan sequencer and gate enables
// ============================================================================

module gate_control
  import dwelltrack_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   rst_n,
  input  logic                   rst_pin_n,
  input  logic                   smp_running,

  // Sample port controls
  input  logic                   smp_tvalid,
  input  logic                   smp_frame_sync,
  output logic                   tvalid_reg,
  output logic [COUNT_WIDTH-1:0] count,

  // Plan SRAMs
`ifdef DWELLTRACK_PLAN1024
  // Reserved bits 19:16 are only read back by the register port
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]            plan_a_word,
  input  logic [31:0]            plan_b_word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   long_plan,
  output logic                   fetch,
  output logic [SLOT_WIDTH-1:0]  fetch_slot,
`else
  input  logic [31:0]            plan_a_dout,
  input  logic [31:0]            plan_b_dout,
  input  logic                   shadow_read,
  output logic                   fetch,
  output logic [SLOT_WIDTH-1:0]  fetch_slot,
  output logic [31:0]            plan_a_word,
  output logic [31:0]            plan_b_word,
`endif

  // Monitored slot handed to the tracker
  output logic                   slot_take,
  output logic [SLOT_WIDTH-1:0]  slot_index,
  output logic [1:0]             slot_class,
  output logic [7:0]             slot_beam,
  output logic [15:0]            slot_length,
  output logic [COUNT_WIDTH-1:0] slot_lead,
  output logic [FRAME_WIDTH-1:0] slot_frame,
  output logic                   slot_epoch,

  // Control writes and plan-state restore
  input  logic                   swap_request,
  input  logic                   viol_clear,
  input  logic                   status_clear,
  input  logic                   viol_set,
  input  logic                   load_taken,
  input  logic                   load_restore,
  input  logic                   load_plan_valid,
  input  logic                   load_active_bank,
  input  logic                   load_swap_pending,

  // Status
  output logic                   running,
  output logic                   plan_valid,
  output logic                   active_bank,
  output logic                   swap_pending,
  output logic                   swap_done,
  output logic                   swap_absorbed,
  output logic [15:0]            frame_count,
  output logic                   viol_flag,

  // Window compares
  input  logic [COUNT_WIDTH-1:0] open_target,
`ifdef DWELLTRACK_100
  input  logic                   open_match,
`endif
  input  logic [COUNT_WIDTH-1:0] fe_end_target,
  input  logic                   arm,
  input  logic                   disarm,
  output logic                   armed,
  output logic                   open_hit,
  output logic                   fe_end_hit,

  // Region requests and gate enables
  input  logic                   fe_hold,
  input  logic                   corr_hold,
  input  logic                   meter_hold,
  input  logic                   track_busy,
  input  logic                   req_pending,
  input  logic                   load_pending,
  output logic                   enable_fe,
  output logic                   enable_corr,
  output logic                   enable_meter,
  output logic                   enable_track
);

  localparam logic [COUNT_WIDTH-1:0] LEAD = COUNT_WIDTH'(LEAD_CYCLES);
  localparam int                     SYNC_WINDOW = 16;

  // Plan distance beyond which the spacing check of a handed slot stops
  // counting: the minimum dwell spacing of 68 cycles plus 128 cycles, the
  // widest difference of two dwells' offsets within the operating range
  localparam int                     SPAN_LIMIT = 196;

  // Frames before the frame of the slot fetched last whose start a sync can
  // lie near. The slot fetched last can start a frame length after the
  // lead, LEAD_CYCLES + 1 cycles ahead, so with frames of at least
  // 2 SYNC_WINDOW + 1 cycles and a sync up to SYNC_WINDOW cycles late its
  // frame starts at most four frames after the sync's.
  localparam int                     BACK_FRAMES = 4;

  logic [27:0]            slot_word;
  logic                   sync_reg;
  logic                   sync_prev;
  logic                   sync_event;
  logic [COUNT_WIDTH-1:0] sync_count;
`ifndef DWELLTRACK_PLAN1024
  logic                   read_a;
  logic                   read_b;
`endif
  logic                   data_wait;
  logic                   word_valid;
  logic [COUNT_WIDTH-1:0] origin;
  logic [COUNT_WIDTH-1:0] origin_now;
  logic [COUNT_WIDTH-1:0] origin_next;
  logic [COUNT_WIDTH-1:0] back_bias      [BACK_FRAMES];
  logic [COUNT_WIDTH-1:0] back_bias_now  [BACK_FRAMES];
  logic [COUNT_WIDTH-1:0] back_bias_next [BACK_FRAMES];
  logic [COUNT_WIDTH-1:0] back_span      [BACK_FRAMES];
  logic [COUNT_WIDTH-1:0] back_window    [BACK_FRAMES];
  logic [BACK_FRAMES-1:0] back_valid;
  logic [BACK_FRAMES-1:0] back_hit;
  logic [COUNT_WIDTH-1:0] back_origin    [BACK_FRAMES];
  logic [COUNT_WIDTH-1:0] credit_origin;
  logic                   credit_back;
  logic [COUNT_WIDTH-1:0] handed_lead;
  logic [7:0]             handed_span;
  logic [16:0]            span_sum;
  logic                   handed_valid;
  logic                   paced;
  logic                   lead_late;
  logic                   handed_epoch;
  logic [COUNT_WIDTH-1:0] planned_lead;
  logic [COUNT_WIDTH-1:0] lead_shift;
  logic                   held_back;
  logic                   moved_closer;
  logic                   fold;
  logic [COUNT_WIDTH-1:0] offset;
  logic [COUNT_WIDTH-1:0] offset_next;
  logic [COUNT_WIDTH-1:0] lead;
  logic [COUNT_WIDTH-1:0] lead_gap;
  logic                   lead_hit;
  logic                   frame_end;
`ifdef DWELLTRACK_PLAN1024
  logic                   last_slot;
`endif
  logic                   take;
  logic                   wrap;
  logic                   start;
  logic                   swap_now;
  logic                   in_reset;

  // Fine gates
  logic                   clk_slot;
  logic                   clk_origin;
  logic                   clk_lead;

  // ==========================================================================
  // Dwell counter and port registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_reg   <= 1'b0;
      sync_prev  <= 1'b0;
      tvalid_reg <= 1'b0;
    end else begin
      sync_reg   <= smp_frame_sync;
      sync_prev  <= sync_reg;
      tvalid_reg <= smp_tvalid;
    end
  end

  // The event is seen one cycle after the cycle that it marks, whose
  // counter value is count - 1. The count is taken only in the event's
  // cycle, except in the 100 MHz grade, whose window compares and credited
  // origins follow the count in every cycle, so that the event only selects
  // them. The fan-out of the event ahead of the compares and two adds does
  // not fit 10 ns.
  assign sync_event = sync_reg & ~sync_prev;
`ifdef DWELLTRACK_100
  assign sync_count = count;
`else
  assign sync_count = {COUNT_WIDTH{sync_event}} & count;
`endif

  // ==========================================================================
  // Plan read data
  // ==========================================================================

`ifdef DWELLTRACK_PLAN1024
  // The 1,024-slot banks register their read data beside each macro
`else
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_a <= 1'b0;
      read_b <= 1'b0;
    end else begin
      read_a <= (fetch & ~active_bank) | (shadow_read & active_bank);
      read_b <= (fetch & active_bank) | (shadow_read & ~active_bank);
    end
  end

  // The plan words keep their load condition and no fine gate. A gate held
  // open would only reload the SRAM's held output, which the sign-off
  // mutant proof cannot tell from a fault, since it leaves the SRAM out.
  always_ff @(posedge clk) begin
    if (read_a) begin
      plan_a_word <= plan_a_dout;
    end
    if (read_b) begin
      plan_b_word <= plan_b_dout;
    end
  end
`endif

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  // Plan word without its reserved bits 19:16
  assign slot_word   = active_bank ? {plan_b_word[31:20], plan_b_word[15:0]}
                                   : {plan_a_word[31:20], plan_a_word[15:0]};
`ifdef DWELLTRACK_PLAN1024
  assign frame_end   = slot_word[27] | last_slot;
`else
  assign frame_end   = slot_word[27] | (&fetch_slot);
`endif
  assign offset_next = offset + COUNT_WIDTH'(slot_word[15:0]);

`ifdef DWELLTRACK_100
  // The 100 MHz grade forms the lead compares a cycle early against the
  // next count, so that take, which opens fg_slot and fg_origin, leaves
  // registers (specification, section 16.3). lead is loaded only at the
  // edge that ends a fetch cycle, and the cycle after that holds no valid
  // word, so the early compares are exact whenever take can be 1. After
  // reset count and lead are both 0, as the reset values give.
  logic                   lead_hit_next;
  logic                   lead_behind_next;
  logic                   lead_late_next;
  logic [COUNT_WIDTH-1:0] lead_gap_next;

  assign lead_gap_next = lead - count - 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_hit_next    <= 1'b1;
      lead_behind_next <= 1'b0;
      lead_late_next   <= 1'b0;
    end else begin
      lead_hit_next    <= lead_gap_next == '0;
      lead_behind_next <= lead_gap_next[COUNT_WIDTH-1];
      lead_late_next   <= (&lead_gap_next[COUNT_WIDTH-1:5]) & (|lead_gap_next[4:0]);
    end
  end

  assign lead_hit  = lead_hit_next;
  assign lead_gap  = {lead_behind_next, {(COUNT_WIDTH-1){1'b0}}};
  assign lead_late = lead_late_next;
`else
  assign lead_hit  = count == lead;
  assign lead_gap  = lead - count;
  assign lead_late = (&lead_gap[COUNT_WIDTH-1:5]) & (|lead_gap[4:0]);
`endif
  assign take     = word_valid & (lead_hit | lead_gap[COUNT_WIDTH-1]);
  assign wrap     = take & frame_end;
  assign start    = ~running & plan_valid & sync_event;

  // A slot whose lead has passed at its read is stepped over without a
  // record, unless it passed by 1 to 31 cycles (lead_late) after a slot was
  // taken on time. Two syncs between two fetches can bring a take up to 19
  // cycles before the read.
  assign slot_take   = word_valid & (lead_hit | (paced & lead_late)) & slot_word[26];
  assign slot_index  = fetch_slot;
  assign slot_class  = slot_word[25:24];
  assign slot_beam   = slot_word[23:16];
  assign slot_length = slot_word[15:0];
  assign slot_lead   = held_back ? planned_lead - COUNT_WIDTH'(SYNC_WINDOW) : lead;
  assign slot_frame  = frame_count[FRAME_WIDTH-1:0];
  assign slot_epoch  = handed_epoch ^ moved_closer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end
  end

  // Fetch pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch      <= 1'b0;
      data_wait  <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      fetch     <= start | take;
      data_wait <= fetch;
      if (data_wait) begin
        word_valid <= 1'b1;
      end else if (take) begin
        word_valid <= 1'b0;
      end
    end
  end

  // Gates of groups with a reset stay open while the domain is in reset, so
  // that each of their flops takes its reset at a clock edge whatever state
  // it started in.
  fine_gate fg_slot (
    .clk         (clk),
    .enable      (start || take || fold || in_reset),
    .test_enable (scan_en),
    .gated_clk   (clk_slot)
  );

  fine_gate fg_origin (
    .clk         (clk),
    .enable      (start || sync_event || (fold && !take) || in_reset),
    .test_enable (scan_en),
    .gated_clk   (clk_origin)
  );

  fine_gate fg_lead (
    .clk         (clk),
    .enable      (fetch || in_reset),
    .test_enable (scan_en),
    .gated_clk   (clk_lead)
  );

  // Slot position and frame origin. At a frame wrap the offset runs on to
  // the frame's total length, and the fetch cycle that follows folds it into
  // the origin of the new frame.
  always_ff @(posedge clk_slot or negedge rst_n) begin
    if (!rst_n) begin
      fetch_slot <= '0;
    end else if (start || wrap) begin
      fetch_slot <= '0;
    end else if (take) begin
      fetch_slot <= fetch_slot + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold <= 1'b0;
    end else begin
      fold <= wrap;
    end
  end

  always_ff @(posedge clk_slot or negedge rst_n) begin
    if (!rst_n) begin
      offset <= '0;
    end else if (start) begin
      offset <= '0;
    end else if (take) begin
      offset <= offset_next;
    end else if (fold) begin
      offset <= '0;
    end
  end

  // A sync belongs to the frame fetched already whose start lies within
  // SYNC_WINDOW cycles of it, and else to the frame of the slot fetched last.
  // That frame starts at the sync's cycle c - 1, and every later frame moves
  // with it. Each of the frames before the one fetched last is kept as the
  // sum of the lengths from its start to the origin, less 1, and as 15 less
  // its start, so that the window compares and the new origin are each one
  // add from the count. A sync is seen a cycle late, which may be the cycle
  // of a fetch or a fold. It then belongs to the frames before the fold,
  // and the fetch takes the moved origin.
  for (genvar back = 0; back < BACK_FRAMES; back++) begin : g_back
    assign back_window[back] = sync_count + back_bias[back];
    assign back_hit[back]    = back_valid[back] & (back_window[back] <= COUNT_WIDTH'(2 * SYNC_WINDOW));
  end

  // Each frame's new origin is formed beside its window compare, so that
  // the compare only selects it. With frames of at least 2 SYNC_WINDOW + 1
  // cycles at most one frame hits.
  for (genvar back = 0; back < BACK_FRAMES; back++) begin : g_origin
    assign back_origin[back] = sync_count + back_span[back];
  end

  always_comb begin
    credit_origin = sync_count - 1'b1;
    for (int back = BACK_FRAMES - 1; back >= 0; back--) begin
      if (back_hit[back]) begin
        credit_origin = back_origin[back];
      end
    end
  end

  assign credit_back = |back_hit;

  always_comb begin
    origin_now    = origin;
    back_bias_now = back_bias;
    if (sync_event) begin
      origin_now = credit_origin;
      for (int back = 0; back < BACK_FRAMES; back++) begin
        back_bias_now[back] = COUNT_WIDTH'(16) + back_span[back] - origin_now;
      end
    end
  end

  assign origin_next = fold ? origin_now + offset : origin_now;

  always_comb begin
    back_bias_next = back_bias_now;
    if (fold) begin
      back_bias_next[0] = COUNT_WIDTH'(15) - origin_now;
      for (int back = 1; back < BACK_FRAMES; back++) begin
        back_bias_next[back] = back_bias_now[back-1];
      end
    end
  end

  always_ff @(posedge clk_origin or negedge rst_n) begin
    if (!rst_n) begin
      origin <= '0;
    end else if (start || sync_event || (fold && !take)) begin
      origin <= origin_next;
    end
  end

  always_ff @(posedge clk_origin or negedge rst_n) begin
    if (!rst_n) begin
      back_bias  <= '{default: '0};
      back_span  <= '{default: '0};
      back_valid <= '0;
    end else if (start) begin
      back_valid <= '0;
    end else if (sync_event || (fold && !take)) begin
      back_bias <= back_bias_next;
      if (fold) begin
        back_valid   <= {back_valid[BACK_FRAMES-2:0], 1'b1};
        back_span[0] <= offset - 1'b1;
        for (int back = 1; back < BACK_FRAMES; back++) begin
          back_span[back] <= back_span[back-1] + offset;
        end
      end
    end
  end

  // The planned start is fixed when the word is read, so a later frame sync
  // moves only the slots fetched after it
  always_ff @(posedge clk_lead or negedge rst_n) begin
    if (!rst_n) begin
      lead <= '0;
    end else if (fetch) begin
      lead <= origin_now + offset - LEAD;
    end
  end

  // Spacing to the monitored slot handed before. handed_lead is the lead
  // that the tracker took for that slot, and handed_span the sum of the
  // lengths of the slots taken since its take began, up to SPAN_LIMIT, so
  // planned_lead is where the slot waiting now would lead by the plan. Each
  // of its fetch and the earlier slot's fetch takes the syncs that came
  // before it, so the syncs between the two fetches move only the slot
  // waiting now. Two syncs within SYNC_WINDOW cycles of their frame starts
  // can come between, and the slot is then handed at most SYNC_WINDOW
  // cycles closer than the plan, the distance that one sync gives. A slot
  // further than SPAN_LIMIT is checked as if at SPAN_LIMIT, since no pair of
  // dwells needs more. A slot handed closer flips the epoch, so that the
  // tracker sees it moved.
  assign span_sum     = {9'd0, handed_span} + {1'b0, slot_word[15:0]};
  assign planned_lead = handed_lead + COUNT_WIDTH'(handed_span);
  assign lead_shift   = lead - planned_lead;
  assign held_back    = handed_valid & (&lead_shift[COUNT_WIDTH-1:5]) & ~lead_shift[4];
  assign moved_closer = handed_valid & lead_shift[COUNT_WIDTH-1];

  always_ff @(posedge clk_slot or negedge rst_n) begin
    if (!rst_n) begin
      handed_valid <= 1'b0;
      handed_epoch <= 1'b0;
      handed_lead  <= '0;
      handed_span  <= '0;
    end else if (start) begin
      handed_valid <= 1'b0;
    end else if (slot_take) begin
      handed_valid <= 1'b1;
      handed_epoch <= slot_epoch;
      handed_lead  <= slot_lead;
      handed_span  <= (slot_word[15:0] >= 16'(SPAN_LIMIT)) ? 8'(SPAN_LIMIT) : slot_word[7:0];
    end else if (take) begin
      handed_span  <= (span_sum >= 17'(SPAN_LIMIT)) ? 8'(SPAN_LIMIT) : span_sum[7:0];
    end
  end

  // The start finds its first slots past their take, and they stay
  // without a record until a slot is taken on time
  always_ff @(posedge clk_slot or negedge rst_n) begin
    if (!rst_n) begin
      paced <= 1'b0;
    end else if (start) begin
      paced <= 1'b0;
    end else if (take && lead_hit) begin
      paced <= 1'b1;
    end
  end

  always_ff @(posedge clk_slot or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else if (wrap) begin
      frame_count <= frame_count + 1'b1;
    end
  end

`ifdef DWELLTRACK_PLAN1024
  // Plan depth in force. LOOP bit 27 is taken at the start and at every
  // frame wrap, so a frame keeps the depth that it began with.
  logic long_frame;

  always_ff @(posedge clk_slot or negedge rst_n) begin
    if (!rst_n) begin
      long_frame <= 1'b0;
    end else if (start || wrap) begin
      long_frame <= long_plan;
    end
  end

  assign last_slot = long_frame ? (&fetch_slot) : (&fetch_slot[8:0]);
`endif

  // ==========================================================================
  // Plan state and status
  // ==========================================================================

  assign swap_now = swap_pending & (~running | wrap);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_valid   <= 1'b0;
      active_bank  <= 1'b0;
      swap_pending <= 1'b0;
    end else if (load_taken & load_restore) begin
      plan_valid   <= load_plan_valid;
      active_bank  <= load_active_bank;
      swap_pending <= load_swap_pending;
    end else begin
      if (swap_now) begin
        plan_valid  <= 1'b1;
        active_bank <= ~active_bank;
      end
      swap_pending <= swap_pending ? ~swap_now : swap_request;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_done     <= 1'b0;
      swap_absorbed <= 1'b0;
    end else begin
      if (swap_now) begin
        swap_done <= 1'b1;
      end else if (status_clear) begin
        swap_done <= 1'b0;
      end
      if (swap_request & swap_pending) begin
        swap_absorbed <= 1'b1;
      end else if (status_clear) begin
        swap_absorbed <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      viol_flag <= 1'b0;
    end else if (viol_set) begin
      viol_flag <= 1'b1;
    end else if (viol_clear) begin
      viol_flag <= 1'b0;
    end
  end

  // ==========================================================================
  // Window compares and gate enables
  // ==========================================================================

`ifdef DWELLTRACK_100
  // The 100 MHz grade takes the opening compare from the tracker, formed a
  // cycle early against the target of the next cycle (section 16.3).
  assign open_hit   = armed & open_match;
`else
  assign open_hit   = armed & (count == open_target);
`endif
  assign fe_end_hit = count == fe_end_target;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (arm) begin
      armed <= 1'b1;
    end else if (open_hit | disarm) begin
      armed <= 1'b0;
    end
  end

  // No timing exception applies here: every enable must reach its gate in
  // the cycle of the compare.
  //
  // Every gate is held open while clk_smp is in reset. A gated flop then sees
  // its reset at a clock edge even where the reset net never falls in
  // simulation, such as a start in reset from a random state.
  assign in_reset     = ~smp_running;
  assign enable_fe    = open_hit | fe_hold | in_reset;
  assign enable_corr  = open_hit | corr_hold | in_reset;
  assign enable_meter = open_hit | meter_hold | in_reset;
  assign enable_track = slot_take | req_pending | load_pending | track_busy | in_reset;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // The checks are off while the reset pin or its synchronized copy is low.
  // The pin is needed because in simulation the synchronized reset can start
  // high and fall only at the first clock edge.

  // One window is armed at a time, and only a window armed in the cycle
  // before can be late
  assert property (@(posedge clk) disable iff (!rst_n || !rst_pin_n) arm |-> !armed);
  assert property (@(posedge clk) disable iff (!rst_n || !rst_pin_n) disarm |-> armed && $past(arm));

  // The frames before exist only after frame wraps
  assert property (@(posedge clk) disable iff (!rst_n || !rst_pin_n) back_valid[0] |-> running);

  // A sync lies near the start of one frame at most, since frames last at
  // least 2 SYNC_WINDOW + 1 cycles
  assert property (@(posedge clk) disable iff (!rst_n || !rst_pin_n) sync_event |-> $onehot0(back_hit));

  // No slot is taken in a fold cycle
  assert property (@(posedge clk) disable iff (!rst_n || !rst_pin_n) fold |-> !take);

  // The fetch pipeline holds one slot at a time
  assert property (@(posedge clk) disable iff (!rst_n || !rst_pin_n)
    $onehot0({fetch, data_wait, word_valid}));

  // Only a running sequencer reads the plan
  assert property (@(posedge clk) disable iff (!rst_n || !rst_pin_n) fetch |-> running);

endmodule
