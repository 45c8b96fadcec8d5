// ============================================================================
// comparator.sv    plan checks, statistics update and record writer
// ============================================================================

module comparator
  import dwelltrack_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    rst_n,
  input  logic                    rst_pin_n,

  // Dwell result from the tracker
  input  logic                    result_valid,
  input  logic                    result_detected,
  input  logic                    result_rebased,
  input  logic [1:0]              result_class,
  input  logic [7:0]              result_beam,
  input  logic [SLOT_WIDTH-1:0]   result_slot,
  input  logic [FRAME_WIDTH-1:0]  result_frame,
  input  logic [7:0]              result_error,
  input  logic [15:0]             result_deviation,
  input  logic [ENERGY_WIDTH-1:0] result_energy,
  input  logic [31:0]             result_total,
  input  logic                    result_empty,
  input  logic [7:0]              tolerance,
  // Masks of illumination (bit 0), power (1) and timing (2) violations
  input  logic [2:0]              viol_mask,

  // Power meter
  input  logic [PAYLOAD_SLOTS-1:0] payload_ready,
  input  logic [31:0]             payload_total,
  output logic [1:0]              payload_slot,

  // Power statistic, read and written back under lock
  output logic                    power_lock,
  output logic                    power_read,
  output logic                    power_write,
  output logic [7:0]              power_beam,
  output logic [31:0]             power_wdata,
  input  logic [31:0]             power_word,

  // Timing statistic, deviation half only
  output logic                    timing_write,
  output logic [7:0]              timing_beam,
  output logic [15:0]             timing_wdata,
  input  logic                    timing_grant,

  // Dwell log
  input  logic                    log_ready,
  input  logic                    log_bank,
  input  logic [6:0]              log_record,
  output logic                    record_start,
  output logic                    record_written,
  output logic                    record_dropped,
  output logic                    log_a_write,
  output logic                    log_b_write,
  output logic [8:0]              log_addr,
  output logic [31:0]             log_wdata,

  output logic                    viol_set,
  output logic                    busy
);

  // Fine gates
  logic                    in_reset;
  logic                    clk_record;
  logic                    clk_checks;

  // ==========================================================================
  // Payload wait
  // ==========================================================================

  // Results wait here in dwell order, each until the meter's slot of the same
  // index holds its payload total
  // One entry's fields, as the record registers take them
  typedef struct packed {
    logic                    empty;
    logic                    detected;
    logic                    rebased;
    logic [1:0]              class_code;
    logic [7:0]              beam;
    logic [SLOT_WIDTH-1:0]   slot;
    logic [FRAME_WIDTH-1:0]  frame;
    logic [7:0]              error;
    logic [15:0]             deviation;
    logic [ENERGY_WIDTH-1:0] energy;
    logic [31:0]             start;
  } wait_entry_t;

  logic [PAYLOAD_SLOTS-1:0] wait_valid;
  logic [PAYLOAD_SLOTS-1:0] wait_ready;
  wait_entry_t             wait_entry [PAYLOAD_SLOTS];
  wait_entry_t             head;
  logic [1:0]              write_ptr;
  logic [1:0]              read_ptr;
  logic                    go;
  logic                    proc_valid;
  logic                    timing_pending;

  function automatic logic [1:0] next_slot(logic [1:0] ptr);
    return (ptr == 2'(PAYLOAD_SLOTS - 1)) ? 2'd0 : ptr + 1'b1;
  endfunction

  assign payload_slot = read_ptr;
  assign go           = wait_valid[read_ptr] & wait_ready[read_ptr] & ~proc_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
    end else begin
      if (result_valid) begin
        write_ptr <= next_slot(write_ptr);
      end
      if (go) begin
        read_ptr <= next_slot(read_ptr);
      end
    end
  end

  for (genvar entry = 0; entry < PAYLOAD_SLOTS; entry++) begin : g_wait
    logic write;
    logic clk_wait;

    assign write = result_valid & (write_ptr == 2'(entry));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        wait_valid[entry] <= 1'b0;
        wait_ready[entry] <= 1'b0;
      end else if (write) begin
        wait_valid[entry] <= 1'b1;
        wait_ready[entry] <= result_empty | payload_ready[entry];
      end else if (go && read_ptr == 2'(entry)) begin
        wait_valid[entry] <= 1'b0;
        wait_ready[entry] <= 1'b0;
      end else if (wait_valid[entry] && payload_ready[entry]) begin
        wait_ready[entry] <= 1'b1;
      end
    end

    fine_gate fg_wait (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (clk_wait)
    );

    // Each entry's fields are registers of their own scope, on their own
    // gated clock
    wait_entry_t fields;

    always_ff @(posedge clk_wait) begin
      fields <= '{empty: result_empty, detected: result_detected, rebased: result_rebased,
                  class_code: result_class, beam: result_beam, slot: result_slot,
                  frame: result_frame, error: result_error, deviation: result_deviation,
                  energy: result_energy, start: result_total};
    end

    assign wait_entry[entry] = fields;
  end

  always_comb begin
    head = wait_entry[0];
    for (int entry = 1; entry < PAYLOAD_SLOTS; entry++) begin
      if (read_ptr == 2'(entry)) begin
        head = wait_entry[entry];
      end
    end
  end

  // ==========================================================================
  // Record sequence
  // ==========================================================================

  logic [2:0]              step;
  logic                    detected;
  logic                    rebased;
  logic [1:0]              expected;
  logic [7:0]              beam;
  logic [SLOT_WIDTH-1:0]   slot;
  logic [FRAME_WIDTH-1:0]  frame;
  logic [7:0]              error;
  logic [15:0]             deviation;
  logic [ENERGY_WIDTH-1:0] energy;
  logic [31:0]             payload;
  logic                    log_go;
  logic                    write_bank;
  logic [6:0]              write_record;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      proc_valid <= 1'b0;
      step       <= '0;
    end else if (go) begin
      proc_valid <= 1'b1;
      step       <= '0;
    end else if (proc_valid) begin
      if (step != 3'd7) begin
        step <= step + 1'b1;
      end else if (!timing_pending) begin
        proc_valid <= 1'b0;
      end
    end
  end

  // The payload energy is the meter's total at the payload end less the
  // running total at the peak
  always_ff @(posedge clk_record) begin
    detected  <= head.detected;
    rebased   <= head.rebased;
    expected  <= head.class_code;
    beam      <= head.beam;
    slot      <= head.slot;
    frame     <= head.frame;
    error     <= head.error;
    deviation <= head.deviation;
    energy    <= head.energy;
    payload   <= head.empty ? 32'd0 : payload_total - head.start;
  end

  // ==========================================================================
  // Checks and statistics
  // ==========================================================================

  logic [23:0]             baseline;
  logic [23:0]             baseline_step;
  logic [7:0]              dwell_count;
  logic [1:0]              class_now;
  logic [16:0]             deviation_size;
  logic [1:0]              measured;
  logic                    illum_viol;
  logic                    power_viol;
  logic                    timing_viol;
  logic [31:0]             power_next;

  assign baseline    = power_word[23:0];
  assign dwell_count = power_word[31:24];

  // B + ((E - B) >>> 4) always lies between E and B, so it never leaves
  // the 24-bit range and needs no clamp
  assign baseline_step  = 24'($signed({5'b0, energy} - {1'b0, baseline}) >>> 4);

  assign deviation_size = deviation[15] ? 17'd0 - {deviation[15], deviation}
                                        : {1'b0, deviation};

  always_comb begin
    if (!detected) begin
      class_now = 2'd0;
    end else if ({4'b0, energy, 1'b0} < {1'b0, baseline}) begin
      class_now = 2'd1;
    end else if ({5'b0, energy} > {baseline, 1'b0}) begin
      class_now = 2'd3;
    end else begin
      class_now = 2'd2;
    end
  end

  always_ff @(posedge clk_checks) begin
    if (proc_valid && step == 3'd2) begin
      measured    <= class_now;
      illum_viol  <= detected != (expected != 2'd0);
      power_viol  <= detected & (expected != 2'd0) & (class_now != expected);
      timing_viol <= detected & (deviation_size > {9'b0, tolerance});
      power_next  <= {(dwell_count == 8'hff) ? dwell_count : dwell_count + 1'b1,
                      baseline + baseline_step};
    end
  end

  // Read in step 0, data in step 2, written back in step 3
  assign power_lock  = proc_valid & detected & (step <= 3'd3);
  assign power_read  = proc_valid & detected & (step == 3'd0);
  assign power_write = proc_valid & detected & (step == 3'd3);
  assign power_beam  = beam;
  assign power_wdata = power_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_pending <= 1'b0;
    end else if (proc_valid && step == 3'd2) begin
      timing_pending <= detected;
    end else if (timing_grant) begin
      timing_pending <= 1'b0;
    end
  end

  assign timing_write = timing_pending;
  assign timing_beam  = beam;
  assign timing_wdata = deviation;

  // ==========================================================================
  // Record words
  // ==========================================================================

  logic [1:0]  word;
  logic        word_write;

  always_ff @(posedge clk_checks or negedge rst_n) begin
    if (!rst_n) begin
      log_go       <= 1'b0;
      write_bank   <= 1'b0;
      write_record <= '0;
    end else if (proc_valid && step == 3'd2) begin
      log_go       <= log_ready;
      write_bank   <= log_bank;
      write_record <= log_record;
    end
  end

  assign word       = 2'(step - 3'd3);
  assign word_write = proc_valid & log_go & (step >= 3'd3) & (step <= 3'd6);

  always_comb begin
    case (word)
      2'd0:    log_wdata = {detected, illum_viol, power_viol, timing_viol, rebased,
                            expected, measured, beam, slot, frame};
      2'd1:    log_wdata = {{8{error[7]}}, error, deviation};
      2'd2:    log_wdata = 32'(energy);
      default: log_wdata = payload;
    endcase
  end

  assign log_a_write    = word_write & ~write_bank;
  assign log_b_write    = word_write & write_bank;
  assign log_addr       = {write_record, word};

  // The bank and record index are taken in the cycle of record_start, in
  // which the log bookkeeping holds the bank for the writer
  assign record_start = proc_valid & (step == 3'd2) & log_ready;

  // viol_flag rises in the cycle after the last word, for a violation of a
  // class that is not masked in that cycle. The record keeps every class.
  assign viol_set = word_write & (step == 3'd6)
                    & |({timing_viol, power_viol, illum_viol} & ~viol_mask);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_written <= 1'b0;
      record_dropped <= 1'b0;
    end else begin
      record_written <= proc_valid & (step == 3'd6) & log_go;
      record_dropped <= proc_valid & (step == 3'd6) & ~log_go;
    end
  end

  assign busy = (|wait_valid) | proc_valid | record_written | record_dropped;

  // ==========================================================================
  // Fine gates
  // ==========================================================================

  // The gate of the group with a reset stays open while the unit is in
  // reset, so that each of its flops takes its reset at a clock edge
  // whatever state it started in.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_reset <= 1'b1;
    end else begin
      in_reset <= 1'b0;
    end
  end

  fine_gate fg_record (
    .clk         (clk),
    .enable      (go),
    .test_enable (scan_en),
    .gated_clk   (clk_record)
  );

`ifdef DWELLTRACK_100
  // The 100 MHz grade forms the enable of fg_checks a cycle early: step 2
  // follows step 1 of a valid record unless a new result restarts the
  // sequence (specification, section 16.3).
  logic checks_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checks_open <= 1'b0;
    end else begin
      checks_open <= !go && proc_valid && step == 3'd1;
    end
  end

  fine_gate fg_checks (
    .clk         (clk),
    .enable      (checks_open || in_reset),
`else
  fine_gate fg_checks (
    .clk         (clk),
    .enable      ((proc_valid && step == 3'd2) || in_reset),
`endif
    .test_enable (scan_en),
    .gated_clk   (clk_checks)
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // The checks are off while the reset pin or its synchronized copy is low.
  // The pin is needed because in simulation the synchronized reset can start
  // high and fall only at the first clock edge.

  // A dwell result finds its entry free
  assert property (@(posedge clk) disable iff (!rst_n || !rst_pin_n)
    result_valid |-> !wait_valid[write_ptr] || (go && read_ptr == write_ptr));

endmodule
