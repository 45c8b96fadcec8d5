// ============================================================================
// record_stream.sv    dwell log reader and record stream
// ============================================================================

module record_stream (
  input  logic        clk_fab,
  input  logic        rst_n,
  input  logic        rst_smp_in_fab,
  input  logic        running,
  input  logic        test_mode,

  // Handover from clk_smp
  input  logic        handover_toggle,
  input  logic        handover_bank,
  input  logic [7:0]  handover_count,
  output logic        handover_ack_toggle,
  output logic        return_toggle,

  // Dwell log read port
  output logic        log_read_clk,
  output logic        log_a_read,
  output logic        log_b_read,
  output logic [8:0]  log_read_addr,
  input  logic [31:0] log_a_data,
  input  logic [31:0] log_b_data,

  // Record stream
  output logic [31:0] rec_tdata,
  output logic        rec_tvalid,
  output logic        rec_tlast,
  input  logic        rec_tready
);

  logic        handover_synced;
  logic        handover_event;
  logic        clk_reader;
  logic        gate_enable;
  logic        busy;

  logic        current_valid;
  logic        current_bank;
  logic [7:0]  current_count;
  logic [6:0]  current_record;
  logic        next_valid;
  logic        next_bank;
  logic [7:0]  next_count;

  logic        sram_read;
  logic        data_ready;
  logic [31:0] read_data_a;
  logic [31:0] read_data_b;
  logic [31:0] buffer [4];
  logic [1:0]  loaded;
  logic [1:0]  beat;

  logic        issuing;
  logic        in_flight;
  logic        start_read;
  logic        record_loaded;
  logic        bank_done;
  logic        transfer;

  // ==========================================================================
  // Handover detection and gate
  // ==========================================================================

  sync_cell #(
    .STAGES (3)
  ) u_handover_sync (
    .clk   (clk_fab),
    .rst_n (rst_n),
    .d     (handover_toggle),
    .q     (handover_synced)
  );

  assign handover_event = rst_smp_in_fab && handover_synced != handover_ack_toggle;

  assign issuing   = log_a_read || log_b_read;
  assign in_flight = issuing || sram_read || data_ready || loaded != 2'd0;
  assign busy      = current_valid || in_flight || rec_tvalid;

  // The gate runs while clk_fab is in reset, so that every gated flop sees
  // its reset at a clock edge, and while clk_smp is in reset until the
  // toggles of this end have been cleared.
  assign gate_enable = !running || handover_event || busy || (!rst_smp_in_fab && (handover_ack_toggle || return_toggle));

  clock_gate g_fab (
    .clk         (clk_fab),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_reader)
  );

  assign log_read_clk = clk_reader;

  // ==========================================================================
  // Bank queue
  // ==========================================================================

  assign record_loaded = rst_smp_in_fab && data_ready && loaded == 2'd3;
  assign bank_done     = record_loaded && {1'b0, current_record} + 8'd1 == current_count;

  always_ff @(posedge clk_reader or negedge rst_n) begin
    if (!rst_n) begin
      current_valid  <= 1'b0;
      current_record <= 7'd0;
      next_valid     <= 1'b0;
    end else if (!rst_smp_in_fab) begin
      current_valid  <= 1'b0;
      next_valid     <= 1'b0;
    end else begin
      if (bank_done) begin
        current_valid <= next_valid || handover_event;
        next_valid    <= 1'b0;
      end else if (handover_event && !current_valid) begin
        current_valid <= 1'b1;
      end else if (handover_event) begin
        next_valid    <= 1'b1;
      end
      if (bank_done || !current_valid) begin
        current_record <= 7'd0;
      end else if (record_loaded) begin
        current_record <= current_record + 7'd1;
      end
    end
  end

  // A handover never meets a full queue, because clk_smp owns only two banks.
  always_ff @(posedge clk_reader) begin
    if (bank_done && next_valid) begin
      current_bank  <= next_bank;
      current_count <= next_count;
    end else if (handover_event && (bank_done || !current_valid)) begin
      current_bank  <= handover_bank;
      current_count <= handover_count;
    end else if (handover_event) begin
      next_bank     <= handover_bank;
      next_count    <= handover_count;
    end
  end

  always_ff @(posedge clk_reader or negedge rst_n) begin
    if (!rst_n) begin
      handover_ack_toggle <= 1'b0;
      return_toggle       <= 1'b0;
    end else if (!rst_smp_in_fab) begin
      handover_ack_toggle <= 1'b0;
      return_toggle       <= 1'b0;
    end else begin
      handover_ack_toggle <= handover_synced;
      if (bank_done) begin
        return_toggle <= !return_toggle;
      end
    end
  end

  // ==========================================================================
  // Log read
  // ==========================================================================

  // A record is read only into an empty buffer.
  assign start_read = rst_smp_in_fab && current_valid && !in_flight && !rec_tvalid;

  always_ff @(posedge clk_reader or negedge rst_n) begin
    if (!rst_n) begin
      log_a_read <= 1'b0;
      log_b_read <= 1'b0;
    end else if (start_read) begin
      log_a_read <= !current_bank;
      log_b_read <= current_bank;
    end else if (!rst_smp_in_fab || log_read_addr[1:0] == 2'd3) begin
      log_a_read <= 1'b0;
      log_b_read <= 1'b0;
    end
  end

  always_ff @(posedge clk_reader) begin
    if (start_read) begin
      log_read_addr <= {current_record, 2'd0};
    end else if (issuing) begin
      log_read_addr[1:0] <= log_read_addr[1:0] + 2'd1;
    end
  end

  always_ff @(posedge clk_reader or negedge rst_n) begin
    if (!rst_n) begin
      sram_read  <= 1'b0;
      data_ready <= 1'b0;
    end else if (!rst_smp_in_fab) begin
      sram_read  <= 1'b0;
      data_ready <= 1'b0;
    end else begin
      sram_read  <= issuing;
      data_ready <= sram_read;
    end
  end

  // Read data arrives after the falling edge and is taken with no logic in
  // front, one register beside each macro.
  always_ff @(posedge clk_reader) begin
    read_data_a <= log_a_data;
    read_data_b <= log_b_data;
  end

  // ==========================================================================
  // Record buffer and stream
  // ==========================================================================

  assign transfer = rec_tvalid && rec_tready;

  // buffer[0] drives rec_tdata. Words are shifted in at the top while a
  // record loads and shifted down as beats leave.
  always_ff @(posedge clk_reader) begin
    if (data_ready || transfer) begin
      buffer[0] <= buffer[1];
      buffer[1] <= buffer[2];
      buffer[2] <= buffer[3];
      buffer[3] <= current_bank ? read_data_b : read_data_a;
    end
  end

  assign rec_tdata = buffer[0];

  always_ff @(posedge clk_reader or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= 2'd0;
    end else if (!rst_smp_in_fab) begin
      loaded <= 2'd0;
    end else if (data_ready) begin
      loaded <= loaded + 2'd1;
    end
  end

  // A record already on the stream is completed while clk_smp is in reset.
  always_ff @(posedge clk_reader or negedge rst_n) begin
    if (!rst_n) begin
      rec_tvalid <= 1'b0;
      rec_tlast  <= 1'b0;
      beat       <= 2'd0;
    end else if (record_loaded) begin
      rec_tvalid <= 1'b1;
      rec_tlast  <= 1'b0;
      beat       <= 2'd0;
    end else if (transfer) begin
      rec_tvalid <= !rec_tlast;
      rec_tlast  <= beat == 2'd2;
      beat       <= beat + 2'd1;
    end
  end

endmodule
