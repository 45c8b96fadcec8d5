// ============================================================================
// log_control.sv    dwell log bank ownership and handover
// ============================================================================

module log_control (
  input  logic        clk_smp,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        rst_fab_in_smp,

  // Comparator
  output logic        log_ready,
  output logic        log_bank,
  output logic [6:0]  log_record,
  input  logic        record_start,
  input  logic        record_written,
  input  logic        record_dropped,

  // Tracker
  input  logic        window_dropped,
  output logic [15:0] drop_count,

  // Handover to clk_fab
  output logic        handover_toggle,
  output logic        handover_bank,
  output logic [7:0]  handover_count,
  input  logic        handover_ack_toggle,
  input  logic        return_toggle
);

  localparam logic [7:0] BANK_RECORDS = 8'd128;

  logic [1:0] reader_owns;
  logic       fill_bank;
  logic [7:0] fill_count;
  logic       record_open;
  logic       return_seen;

  logic       handover_acked;
  logic       return_synced;
  logic       handover_idle;
  logic       fill_owned;
  logic       fill_full;
  logic       hand_over;
  logic       bank_returned;
  logic       return_bank;
  logic       fab_seen;
  logic       acked_before;
  logic       take_back;
  logic [7:0] unacked_count;
  logic [16:0] drop_sum;

  logic       in_reset;
  logic       clk_fill;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  sync_cell #(
    .STAGES (3)
  ) u_handover_ack_sync (
    .clk   (clk_smp),
    .rst_n (rst_n),
    .d     (handover_ack_toggle),
    .q     (handover_acked)
  );

  sync_cell #(
    .STAGES (3)
  ) u_return_sync (
    .clk   (clk_smp),
    .rst_n (rst_n),
    .d     (return_toggle),
    .q     (return_synced)
  );

  // ==========================================================================
  // Bank being filled
  // ==========================================================================

  assign fill_owned = !reader_owns[fill_bank];
  assign fill_full  = fill_count == BANK_RECORDS;
  assign log_ready  = fill_owned && !fill_full;
  assign log_bank   = fill_bank;
  assign log_record = fill_count[6:0];

  // A partly filled bank goes only to an idle reader, and never while a
  // record is being written into it.
  assign handover_idle = handover_toggle == handover_acked;
  assign hand_over     = rst_fab_in_smp && handover_idle && fill_owned && fill_count != 8'd0
                         && (fill_full || (reader_owns == 2'b00 && !record_open && !record_start));

  // The reader returns banks in the order it was given them, so with both
  // held the older one is the bank not handed over last.
  assign bank_returned = rst_fab_in_smp && return_synced != return_seen;
  assign return_bank   = (reader_owns == 2'b11) ? !handover_bank : reader_owns[1];

  // The gate stays open while the unit is in reset, so that each flop behind
  // it takes its reset at a clock edge whatever state it started in.
  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      in_reset <= 1'b1;
    end else begin
      in_reset <= 1'b0;
    end
  end

  fine_gate fg_fill (
    .clk         (clk_smp),
    .enable      (hand_over || record_written || in_reset),
    .test_enable (scan_en),
    .gated_clk   (clk_fill)
  );

  always_ff @(posedge clk_fill or negedge rst_n) begin
    if (!rst_n) begin
      fill_bank  <= 1'b0;
      fill_count <= 8'd0;
    end else if (hand_over) begin
      fill_bank  <= !fill_bank;
      fill_count <= 8'd0;
    end else if (record_written) begin
      fill_count <= fill_count + 8'd1;
    end
  end

  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      record_open <= 1'b0;
    end else if (record_start) begin
      record_open <= 1'b1;
    end else if (record_written) begin
      record_open <= 1'b0;
    end
  end

  // ==========================================================================
  // Ownership and handover
  // ==========================================================================

  // A reset of clk_fab hands every bank back to the writer.
  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      reader_owns <= 2'b00;
    end else if (!rst_fab_in_smp) begin
      reader_owns <= 2'b00;
    end else begin
      if (hand_over) begin
        reader_owns[fill_bank] <= 1'b1;
      end
      if (bank_returned) begin
        reader_owns[return_bank] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      handover_toggle <= 1'b0;
      return_seen     <= 1'b0;
    end else if (!rst_fab_in_smp) begin
      handover_toggle <= 1'b0;
      return_seen     <= 1'b0;
    end else begin
      if (hand_over) begin
        handover_toggle <= !handover_toggle;
      end
      return_seen <= return_synced;
    end
  end

  always_ff @(posedge clk_fill) begin
    if (hand_over) begin
      handover_bank  <= fill_bank;
      handover_count <= fill_count;
    end
  end

  // ==========================================================================
  // Drop count
  // ==========================================================================

  // A bank whose handover is still unacknowledged when clk_smp sees a reset
  // of clk_fab never reached the reader, so its records are counted as
  // dropped. The acknowledge of the cycle before is used, because the reset
  // copy and the acknowledge synchronizer can resolve in the same cycle.
  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      fab_seen     <= 1'b0;
      acked_before <= 1'b0;
    end else begin
      fab_seen     <= rst_fab_in_smp;
      acked_before <= handover_acked;
    end
  end

  assign take_back     = fab_seen && !rst_fab_in_smp;
  assign unacked_count = (take_back && handover_toggle != acked_before) ? handover_count : 8'd0;
  assign drop_sum      = {1'b0, drop_count} + {9'd0, unacked_count} + {16'd0, record_dropped}
                       + {16'd0, window_dropped};

  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= 16'd0;
    end else if (drop_sum[16]) begin
      drop_count <= 16'hffff;
    end else begin
      drop_count <= drop_sum[15:0];
    end
  end

endmodule
