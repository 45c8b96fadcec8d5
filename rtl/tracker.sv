// ============================================================================
// tracker.sv    dwell timing loop, prediction and search setup
// ============================================================================

module tracker
  import dwelltrack_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   rst_n,
  input  logic                   rst_pin_n,
  input  logic [COUNT_WIDTH-1:0] count,

  // Slot context from the sequencer
  input  logic                   slot_take,
  input  logic [SLOT_WIDTH-1:0]  slot_index,
  input  logic [1:0]             slot_class,
  input  logic [7:0]             slot_beam,
  input  logic [15:0]            slot_length,
  input  logic [COUNT_WIDTH-1:0] slot_lead,
  input  logic [FRAME_WIDTH-1:0] slot_frame,
  input  logic                   slot_epoch,

  // Offset read from u_stat_timing, never refused
  output logic                   offset_read,
  output logic [7:0]             offset_beam,
  input  logic [15:0]            offset_word,

  // Pattern pair fetch
  output logic                   pattern_request,
  output logic [7:0]             pattern_beam,
  input  logic                   pattern_grant,
  input  logic                   pattern_low_valid,
  input  logic                   pattern_high_valid,
  input  logic [31:0]            pattern_word,
  output logic [63:0]            pattern,

  // Correlator
  input  logic                   peak_done,
  input  logic [INDEX_WIDTH-1:0] peak_index,
  input  logic                   peak_detected,
  input  logic [ENERGY_WIDTH-1:0] peak_energy,
  input  logic [31:0]            peak_total,
  output logic [INDEX_WIDTH-1:0] search_first,
  output logic [31:0]            threshold,

  // Power meter
  output logic [15:0]            payload_length,
  output logic                   meter_keep,

  // Window targets
  input  logic                   armed,
  input  logic                   fe_hold,
  output logic                   arm,
  output logic                   disarm,
  output logic                   late_open,
  output logic                   window_dropped,
  output logic                   region_keep,
  output logic [COUNT_WIDTH-1:0] open_target,
  output logic [COUNT_WIDTH-1:0] fe_end_target,
`ifdef DWELLTRACK_100
  output logic                   open_match,
`endif

  // Configuration load
  input  logic                   load_pending,
  input  logic [31:0]            load_threshold,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LOOP_WIDTH-1:0]  load_loop,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   load_taken,
  output logic [7:0]             tolerance,
  output logic [2:0]             viol_mask,
`ifdef DWELLTRACK_PLAN1024
  output logic                   long_plan,
`endif

  // Dwell result, valid in the cycle of the peak
  output logic                   result_valid,
  output logic                   result_detected,
  output logic                   result_rebased,
  output logic [1:0]             result_class,
  output logic [7:0]             result_beam,
  output logic [SLOT_WIDTH-1:0]  result_slot,
  output logic [FRAME_WIDTH-1:0] result_frame,
  output logic [7:0]             result_error,
  output logic [15:0]            result_deviation,
  output logic [ENERGY_WIDTH-1:0] result_energy,
  output logic [31:0]            result_total,
  output logic                   result_empty,

  output logic                   busy
);

  localparam int SEARCH_START = 2 * CORR_LENGTH - 65;
  localparam int OPEN_OFFSET  = -65 - 4;
  localparam int FE_END_SLACK = 63 + 4 * (FE_LATENCY + 1);
  localparam int SEARCH_SPAN  = CORR_LENGTH / 2;
  localparam int LATE_LIMIT   = 16;

  // Loop state
  logic [23:0]            phi;
  logic [23:0]            rho;
  logic [3:0]             miss_count;
  logic [3:0]             kp_shift;
  logic [3:0]             ki_shift;
  logic [3:0]             miss_limit;
  logic [2:0]             loop_step;
  logic [23:0]            phi_term;
  logic                   loop_detected;
  logic                   loop_rebase;
  logic [7:0]             loop_error;

  // Fine gates
  logic                   in_reset;
  logic                   clk_entry;
  logic                   clk_search;
  logic                   clk_pattern;
  logic                   clk_peak;
  logic                   clk_loop;
  logic                   clk_config;

  // ==========================================================================
  // Context queue
  // ==========================================================================

  // Four contexts can wait here. A context waits from the take of its slot,
  // up to LEAD_CYCLES + 16 cycles before the start that it is handed, to its
  // prediction, five cycles after the peak of the dwell before. With
  // o_b + phi up to 256 samples and dwells that frame syncs have brought
  // 16 cycles closer than the minimum spacing, the next four slots can be
  // taken by then, and no fifth.
  localparam int ENTRIES = 4;

  logic [ENTRIES-1:0]     entry_valid;
  logic [ENTRIES-1:0]     entry_ready;
  logic [INDEX_WIDTH-1:0] entry_time   [ENTRIES];
  logic [15:0]            entry_length [ENTRIES];
  logic [1:0]             entry_class  [ENTRIES];
  logic [7:0]             entry_beam   [ENTRIES];
  logic [SLOT_WIDTH-1:0]  entry_slot   [ENTRIES];
  logic [FRAME_WIDTH-1:0] entry_frame  [ENTRIES];
  logic                   entry_epoch  [ENTRIES];
  logic [1:0]             write_ptr;
  logic [1:0]             read_ptr;
  logic [2:0]             read_stage;
  logic [1:0]             read_entry;
  logic                   push;
  logic                   pop;

  function automatic logic [1:0] next_entry(logic [1:0] ptr);
    return (ptr == 2'(ENTRIES - 1)) ? 2'd0 : ptr + 1'b1;
  endfunction

  assign push = slot_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr  <= '0;
      read_ptr   <= '0;
      read_stage <= '0;
      read_entry <= '0;
    end else begin
      if (push) begin
        write_ptr  <= next_entry(write_ptr);
        read_entry <= write_ptr;
      end
      if (pop) begin
        read_ptr <= next_entry(read_ptr);
      end
      read_stage <= {read_stage[1:0], push};
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid[e] <= 1'b0;
        entry_ready[e] <= 1'b0;
      end else if (push && write_ptr == 2'(e)) begin
        entry_valid[e] <= 1'b1;
        entry_ready[e] <= 1'b0;
      end else if (pop && read_ptr == 2'(e)) begin
        entry_valid[e] <= 1'b0;
        entry_ready[e] <= 1'b0;
      end else if (read_stage[2] && read_entry == 2'(e)) begin
        entry_ready[e] <= 1'b1;
      end
    end

    // Sample time of the slot start, then 4 S + o_b once the offset is in
    always_ff @(posedge clk_entry) begin
      if (push && write_ptr == 2'(e)) begin
        entry_time[e]   <= {slot_lead, 2'b00};
        entry_length[e] <= slot_length;
        entry_class[e]  <= slot_class;
        entry_beam[e]   <= slot_beam;
        entry_slot[e]   <= slot_index;
        entry_frame[e]  <= slot_frame;
        entry_epoch[e]  <= slot_epoch;
      end else if (read_stage[2] && read_entry == 2'(e)) begin
        entry_time[e] <= entry_time[e] + INDEX_WIDTH'(4 * LEAD_CYCLES)
                         + INDEX_WIDTH'(signed'(offset_word));
      end
    end
  end

  // Head of the queue and the entry whose offset is read
  logic                   head_valid;
  logic                   head_ready;
  logic [1:0]             head_class;
  logic [7:0]             head_beam;
  logic [SLOT_WIDTH-1:0]  head_slot;
  logic [FRAME_WIDTH-1:0] head_frame;
  logic                   head_epoch;
  logic [INDEX_WIDTH-1:0] head_time;
  logic [15:0]            head_length;

  always_comb begin
    head_valid  = entry_valid[0];
    head_ready  = entry_ready[0];
    head_time   = entry_time[0];
    head_length = entry_length[0];
    head_class  = entry_class[0];
    head_beam   = entry_beam[0];
    head_slot   = entry_slot[0];
    head_frame  = entry_frame[0];
    head_epoch  = entry_epoch[0];
    offset_beam = entry_beam[0];
    for (int e = 1; e < ENTRIES; e++) begin
      if (read_ptr == 2'(e)) begin
        head_valid  = entry_valid[e];
        head_ready  = entry_ready[e];
        head_time   = entry_time[e];
        head_length = entry_length[e];
        head_class  = entry_class[e];
        head_beam   = entry_beam[e];
        head_slot   = entry_slot[e];
        head_frame  = entry_frame[e];
        head_epoch  = entry_epoch[e];
      end
      if (read_entry == 2'(e)) begin
        offset_beam = entry_beam[e];
      end
    end
  end

  assign offset_read = read_stage[0];


  // ==========================================================================
  // Prediction and window targets
  // ==========================================================================

  logic                   searching;
  logic                   pattern_busy;
  logic                   predict;
  logic                   late;
  logic [16:0]            round_term;
  logic [INDEX_WIDTH-1:0] round_wide;
  logic [COUNT_WIDTH-1:0] open_gap;
  logic                   give_up;
  logic [15:0]            fe_span;
  logic [COUNT_WIDTH-1:0] fe_end_new;
  logic [COUNT_WIDTH-1:0] fe_end_gap;
  logic [15:0]            search_round;
  logic [15:0]            search_length;
  logic [1:0]             search_class;
  logic [7:0]             search_beam;
  logic [SLOT_WIDTH-1:0]  search_slot;
  logic [FRAME_WIDTH-1:0] search_frame;
  logic                   search_empty;

  assign round_wide  = INDEX_WIDTH'(signed'(round_term));
  assign predict     = head_valid & head_ready & ~searching
                     & ~(|loop_step) & ~pattern_busy;
  assign pop         = predict;
  assign arm         = predict;

  // A frame sync between the fetches of two dwells that moved the second
  // earlier can bring it closer to the first than the minimum spacing. While
  // such a dwell waits for its prediction, the regions stay open, to the
  // cycle after its prediction.
  logic search_epoch;
  logic keep_late;
  logic moved_closer;

  assign moved_closer = head_valid & (head_epoch != search_epoch);
  assign region_keep  = moved_closer | keep_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      keep_late <= 1'b0;
    end else begin
      keep_late <= predict & moved_closer;
    end
  end

  // A window whose opening compare has passed opens at once on the holds if
  // they were kept for it and it is late by at most LATE_LIMIT cycles. Any
  // other late window is given up and counted as a drop.
  assign open_gap       = open_target - count;
  assign late           = searching & armed & open_gap[COUNT_WIDTH-1];
  assign late_open      = late & keep_late & (open_gap >= COUNT_WIDTH'(-LATE_LIMIT));
  assign give_up        = late & ~late_open;
  assign disarm         = late;
  assign window_dropped = give_up;
  assign meter_keep     = searching & ~armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      searching <= 1'b0;
    end else if (predict) begin
      searching <= 1'b1;
    end else if (give_up || peak_done) begin
      searching <= 1'b0;
    end
  end

`ifdef DWELLTRACK_100
  // The 100 MHz grade forms the opening compare a cycle early: open_match
  // is 1 in a cycle exactly when count equals open_target in that cycle,
  // from the target that the next edge leaves (the new one on a predict)
  // and the next count, which never jumps. It opens g_fe, g_corr and
  // g_meter from a register (specification, section 16.3). After reset
  // count and open_target are both 0.
  logic [COUNT_WIDTH-1:0] open_target_new;
  logic [COUNT_WIDTH-1:0] open_target_next;

  assign open_target_new  = COUNT_WIDTH'((head_time + round_wide + INDEX_WIDTH'(OPEN_OFFSET)) >> 2);
  assign open_target_next = predict ? open_target_new : open_target;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_match <= 1'b1;
    end else begin
      open_match <= open_target_next == count + 1'b1;
    end
  end
`endif

  // g_fe closes after the later of the payload end and the search end. A
  // dwell predicted while g_fe is held for an earlier one keeps the later
  // of the two end targets.
  assign fe_span    = (head_length > 16'(SEARCH_SPAN)) ? head_length : 16'(SEARCH_SPAN);
  assign fe_end_new = COUNT_WIDTH'((head_time + round_wide + {8'b0, fe_span, 2'b00}
                                    + INDEX_WIDTH'(FE_END_SLACK)) >> 2);
  assign fe_end_gap = fe_end_target - fe_end_new;

  always_ff @(posedge clk_search or negedge rst_n) begin
    if (!rst_n) begin
      search_first  <= '0;
      search_epoch  <= 1'b0;
      open_target   <= '0;
      fe_end_target <= '0;
    end else if (predict) begin
      search_first  <= head_time + round_wide + INDEX_WIDTH'(SEARCH_START);
      search_epoch  <= head_epoch;
      open_target   <= COUNT_WIDTH'((head_time + round_wide + INDEX_WIDTH'(OPEN_OFFSET)) >> 2);
      if (!(fe_hold && $signed(fe_end_gap) > 0)) begin
        fe_end_target <= fe_end_new;
      end
    end
  end

  always_ff @(posedge clk_search) begin
    if (predict) begin
      search_round  <= round_term[15:0];
      search_length <= head_length;
      search_class  <= head_class;
      search_beam   <= head_beam;
      search_slot   <= head_slot;
      search_frame  <= head_frame;
      search_empty  <= ({head_length, 1'b0} <= 17'(CORR_LENGTH));
    end
  end

  // ==========================================================================
  // Pattern fetch
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pattern_request <= 1'b0;
      pattern_busy    <= 1'b0;
    end else begin
      if (predict) begin
        pattern_request <= 1'b1;
      end else if (pattern_grant) begin
        pattern_request <= 1'b0;
      end
      if (predict) begin
        pattern_busy <= 1'b1;
      end else if (pattern_high_valid) begin
        pattern_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_search or negedge rst_n) begin
    if (!rst_n) begin
      pattern_beam <= '0;
    end else if (predict) begin
      pattern_beam <= head_beam;
    end
  end

  always_ff @(posedge clk_pattern) begin
    if (pattern_low_valid) begin
      pattern[31:0] <= pattern_word;
    end
    if (pattern_high_valid) begin
      pattern[63:32] <= pattern_word;
    end
  end

  // ==========================================================================
  // Peak and loop update
  // ==========================================================================

  logic [7:0]  peak_error;
  logic [3:0]  miss_next;
  logic        counted_miss;
  logic        rebase;
  logic [23:0] rho_step;
  logic [23:0] phi_step;

  // The search covers exactly 129 positions, so the low byte of the index
  // is enough for H* - P
  assign peak_error   = peak_index[7:0] - search_first[7:0] - 8'd64;
  assign counted_miss = ~peak_detected & (search_class != 2'd0);
  assign miss_next    = (miss_count == 4'hf) ? miss_count : miss_count + 1'b1;
  assign rebase       = counted_miss & (miss_limit != 4'd0) & (miss_next >= miss_limit);

  assign rho_step = {{16{loop_error[7]}}, loop_error} << 12;
  assign phi_step = {{16{loop_error[7]}}, loop_error} << 8;

  always_ff @(posedge clk_peak or negedge rst_n) begin
    if (!rst_n) begin
      miss_count <= '0;
    end else if (peak_done) begin
      if (peak_detected || rebase) begin
        miss_count <= '0;
      end else if (counted_miss) begin
        miss_count <= miss_next;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_step <= '0;
    end else begin
      loop_step <= {loop_step[1:0], peak_done};
    end
  end

  always_ff @(posedge clk_peak or negedge rst_n) begin
    if (!rst_n) begin
      loop_detected <= 1'b0;
      loop_rebase   <= 1'b0;
      loop_error    <= '0;
    end else if (peak_done) begin
      loop_detected <= peak_detected;
      loop_rebase   <= rebase;
      loop_error    <= peak_error;
    end
  end

  // rho in the cycle after the peak, then phi with the new rho, then the
  // rounded phase that the next prediction adds
  always_ff @(posedge clk_loop or negedge rst_n) begin
    if (!rst_n) begin
      rho <= '0;
    end else if (loop_step[0]) begin
      if (loop_detected) begin
        rho <= rho + 24'($signed(rho_step) >>> ki_shift);
      end else if (loop_rebase) begin
        rho <= '0;
      end
    end
  end

  always_ff @(posedge clk_loop) begin
    if (loop_step[0]) begin
      phi_term <= 24'($signed(phi_step) >>> kp_shift);
    end
  end

  always_ff @(posedge clk_loop or negedge rst_n) begin
    if (!rst_n) begin
      phi <= '0;
    end else if (loop_step[1]) begin
      if (loop_detected) begin
        phi <= phi + phi_term + 24'($signed(rho) >>> 4);
      end else begin
        phi <= '0;
      end
    end
  end

  // (phi + 128) >>> 8, with the rounding bit as a carry
  always_ff @(posedge clk_loop or negedge rst_n) begin
    if (!rst_n) begin
      round_term <= '0;
    end else if (loop_step[2]) begin
      round_term <= 17'(signed'(phi[23:8])) + 17'(phi[7]);
    end
  end

  // ==========================================================================
  // Payload end and dwell result
  // ==========================================================================

  // The meter follows the running peak with the dwell's payload end
  assign payload_length = search_length;

  assign result_valid     = peak_done;
  assign result_detected  = peak_detected;
  assign result_rebased   = rebase;
  assign result_class     = search_class;
  assign result_beam      = search_beam;
  assign result_slot      = search_slot;
  assign result_frame     = search_frame;
  assign result_error     = peak_detected ? peak_error : 8'd0;
  assign result_deviation = peak_detected ? 16'(signed'(peak_error)) + search_round : 16'd0;
  assign result_energy    = peak_energy;
  assign result_total     = peak_total;
  assign result_empty     = search_empty;

  // ==========================================================================
  // Configuration copies
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_taken <= 1'b0;
    end else begin
      load_taken <= load_pending & ~load_taken;
    end
  end

  always_ff @(posedge clk_config or negedge rst_n) begin
    if (!rst_n) begin
      threshold  <= 32'h0040_0000;
      kp_shift   <= 4'd1;
      ki_shift   <= 4'd4;
      miss_limit <= 4'd4;
      tolerance  <= 8'd8;
      viol_mask  <= 3'd0;
    end else if (load_pending && !load_taken) begin
      threshold  <= load_threshold;
      kp_shift   <= load_loop[3:0];
      ki_shift   <= load_loop[7:4];
      miss_limit <= load_loop[11:8];
      tolerance  <= load_loop[23:16];
      viol_mask  <= load_loop[26:24];
    end
  end

`ifdef DWELLTRACK_PLAN1024
  // Plan depth of LOOP bit 27, which the sequencer takes at its next frame
  // wrap
  always_ff @(posedge clk_config or negedge rst_n) begin
    if (!rst_n) begin
      long_plan <= 1'b0;
    end else if (load_pending && !load_taken) begin
      long_plan <= load_loop[27];
    end
  end
`endif

  // Every register that still has to change keeps g_track running
  assign busy = (|entry_valid) | (|read_stage) | searching | (|loop_step) | pattern_busy
              | load_taken;

  // ==========================================================================
  // Fine gates
  // ==========================================================================

  // Gates of groups with a reset stay open while the unit is in reset, so
  // that each of their flops takes its reset at a clock edge whatever state
  // it started in.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_reset <= 1'b1;
    end else begin
      in_reset <= 1'b0;
    end
  end

  // The entries share one gate, because they are elements of one array per
  // field and the array keeps a single clock.
  fine_gate fg_entry (
    .clk         (clk),
    .enable      (push || read_stage[2]),
    .test_enable (scan_en),
    .gated_clk   (clk_entry)
  );

  fine_gate fg_search (
    .clk         (clk),
    .enable      (predict || in_reset),
    .test_enable (scan_en),
    .gated_clk   (clk_search)
  );

  fine_gate fg_pattern (
    .clk         (clk),
    .enable      (pattern_low_valid || pattern_high_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_pattern)
  );

  fine_gate fg_peak (
    .clk         (clk),
    .enable      (peak_done || in_reset),
    .test_enable (scan_en),
    .gated_clk   (clk_peak)
  );

  fine_gate fg_loop (
    .clk         (clk),
    .enable      (loop_step[0] || loop_step[2] || (loop_step[1] && (loop_detected || loop_rebase))
                  || in_reset),
    .test_enable (scan_en),
    .gated_clk   (clk_loop)
  );

  fine_gate fg_config (
    .clk         (clk),
    .enable      ((load_pending && !load_taken) || in_reset),
    .test_enable (scan_en),
    .gated_clk   (clk_config)
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // The checks are off while the reset pin or its synchronized copy is low.
  // The pin is needed because in simulation the synchronized reset can start
  // high and fall only at the first clock edge.

  // A slot always finds its entry free
  assert property (@(posedge clk) disable iff (!rst_n || !rst_pin_n)
    push |-> !entry_valid[write_ptr]);

  // A peak belongs to the open search
  assert property (@(posedge clk) disable iff (!rst_n || !rst_pin_n)
    peak_done |-> searching && !armed);

  // Reacquisition: a waiting dwell is armed within five cycles of the peak,
  // so its enable can reach the gate in the sixth, 15 cycles after the last
  // correlated sample was at the port, or its window opens on the holds
  assert property (@(posedge clk) disable iff (!rst_n || !rst_pin_n)
    $past(peak_done && (|entry_valid), 5) |->
      arm || $past(arm) || $past(arm, 2) || $past(arm, 3) || $past(arm, 4));

  // A window is late only in the cycle after its prediction
  assert property (@(posedge clk) disable iff (!rst_n || !rst_pin_n)
    late |-> $past(predict));

  // A late window keeps searching, a dropped one ends its search
  assert property (@(posedge clk) disable iff (!rst_n || !rst_pin_n)
    late_open |=> searching && !armed);
  assert property (@(posedge clk) disable iff (!rst_n || !rst_pin_n)
    window_dropped |=> !searching && !armed);

endmodule
