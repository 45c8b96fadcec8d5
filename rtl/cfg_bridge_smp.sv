// ============================================================================
// cfg_bridge_smp.sv    clk_smp end of the register-port handshakes
// ============================================================================

module cfg_bridge_smp
  import dwelltrack_pkg::*;
(
  input  logic                  clk_smp,
  input  logic                  clk_track,
  input  logic                  scan_en,
  input  logic                  rst_n,
  input  logic                  rst_cfg_in_smp,

  // Requests from clk_cfg
  input  logic                  req_toggle,
  input  logic                  held_we,
  input  logic [11:0]           held_addr,
  input  logic [31:0]           held_wdata,
  input  logic [31:0]           held_wdata_pair,
  output logic                  req_ack_toggle,
  output logic [31:0]           held_rdata,

  // Configuration loads from clk_cfg
  input  logic                  load_toggle,
  input  logic [31:0]           image_threshold,
  input  logic [LOOP_WIDTH-1:0] image_loop,
  input  logic                  image_restore,
  input  logic                  image_plan_valid,
  input  logic                  image_active_bank,
  input  logic                  image_swap_pending,
  output logic                  load_ack_toggle,

  // Plan-state reports to clk_cfg
  output logic                  report_toggle,
  output logic                  report_plan_valid,
  output logic                  report_active_bank,
  output logic                  report_swap_pending,
  input  logic                  report_ack_toggle,

  // Arbiter
  output logic                  req_pending,
  output logic                  req_we,
  output logic [11:0]           req_addr,
  output logic [31:0]           req_wdata,
  output logic [31:0]           req_wdata_pair,
  input  logic                  req_done,
  input  logic [31:0]           req_rdata,

  // Tracker and gate control
  output logic                  load_pending,
  output logic [31:0]           load_threshold,
  output logic [LOOP_WIDTH-1:0] load_loop,
  output logic                  load_restore,
  output logic                  load_plan_valid,
  output logic                  load_active_bank,
  output logic                  load_swap_pending,
  input  logic                  load_taken,
  input  logic                  plan_valid,
  input  logic                  active_bank,
  input  logic                  swap_pending
);

  logic       req_synced;
  logic       req_seen;
  logic       req_seen_next;
  logic       req_pending_next;

  logic       load_synced;
  logic       load_seen;
  logic       load_seen_next;
  logic       load_pending_next;

  logic       report_acked;
  logic       report_due;
  logic       restore_wait;
  logic       report_idle;
  logic       report_send;
  logic [2:0] plan_state;
  logic [2:0] report_state;
  logic       clk_held;

  // Held words from clk_cfg, qualified by the pending bits
  assign req_we            = held_we;
  assign req_addr          = held_addr;
  assign req_wdata         = held_wdata;
  assign req_wdata_pair    = held_wdata_pair;
  assign load_threshold    = image_threshold;
  assign load_loop         = image_loop;
  assign load_restore      = image_restore;
  assign load_plan_valid   = image_plan_valid;
  assign load_active_bank  = image_active_bank;
  assign load_swap_pending = image_swap_pending;

  // ==========================================================================
  // Register-port requests
  // ==========================================================================

  sync_cell #(
    .STAGES (3)
  ) u_req_sync (
    .clk   (clk_smp),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (req_synced)
  );

  // A request that is pending when clk_cfg is reset still completes. Its
  // returned toggle then reads as busy (seen cleared, pending set) until it is
  // done, and the register port takes no new request over its held words.
  assign req_seen_next    = rst_cfg_in_smp && req_synced;
  assign req_pending_next = (rst_cfg_in_smp && req_synced != req_seen) || (req_pending && !req_done);

  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      req_seen       <= 1'b0;
      req_pending    <= 1'b0;
      req_ack_toggle <= 1'b0;
    end else begin
      req_seen       <= req_seen_next;
      req_pending    <= req_pending_next;
      req_ack_toggle <= req_seen_next ^ req_pending_next;
    end
  end

  fine_gate fg_held (
    .clk         (clk_track),
    .enable      (req_done),
    .test_enable (scan_en),
    .gated_clk   (clk_held)
  );

  always_ff @(posedge clk_held) begin
    held_rdata <= req_rdata;
  end

  // ==========================================================================
  // Configuration loads
  // ==========================================================================

  sync_cell #(
    .STAGES (3)
  ) u_load_sync (
    .clk   (clk_smp),
    .rst_n (rst_n),
    .d     (load_toggle),
    .q     (load_synced)
  );

  assign load_seen_next    = rst_cfg_in_smp && load_synced;
  assign load_pending_next = (rst_cfg_in_smp && load_synced != load_seen) || (load_pending && !load_taken);

  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      load_seen       <= 1'b0;
      load_pending    <= 1'b0;
      load_ack_toggle <= 1'b0;
    end else begin
      load_seen       <= load_seen_next;
      load_pending    <= load_pending_next;
      load_ack_toggle <= load_seen_next ^ load_pending_next;
    end
  end

  // ==========================================================================
  // Plan-state reports
  // ==========================================================================

  sync_cell #(
    .STAGES (3)
  ) u_report_ack_sync (
    .clk   (clk_smp),
    .rst_n (rst_n),
    .d     (report_ack_toggle),
    .q     (report_acked)
  );

  // After a reset of this domain no plan state is reported before the
  // restore has been taken, to keep the copy that the register port restores.
  assign plan_state  = {swap_pending, active_bank, plan_valid};
  assign report_idle = report_toggle == report_acked;
  assign report_send = rst_cfg_in_smp && !restore_wait && report_idle && (report_due || plan_state != report_state);

  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      restore_wait <= 1'b1;
    end else if (load_taken && load_restore) begin
      restore_wait <= 1'b0;
    end
  end

  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      report_toggle <= 1'b0;
      report_due    <= 1'b1;
    end else if (!rst_cfg_in_smp) begin
      report_toggle <= 1'b0;
      report_due    <= 1'b1;
    end else if (report_send) begin
      report_toggle <= !report_toggle;
      report_due    <= 1'b0;
    end
  end

  always_ff @(posedge clk_smp) begin
    if (report_send) begin
      report_state <= plan_state;
    end
  end

  assign report_plan_valid   = report_state[0];
  assign report_active_bank  = report_state[1];
  assign report_swap_pending = report_state[2];

endmodule
