// ============================================================================
// register_port.sv    clk_cfg register port and configuration image
// ============================================================================

module register_port
  import dwelltrack_pkg::*;
(
  input  logic                  clk_cfg,
  input  logic                  rst_n,
  input  logic                  rst_smp_in_cfg,
  input  logic                  running,
  input  logic                  test_mode,

  // Host port
  input  logic                  cfg_req,
  input  logic                  cfg_we,
  input  logic [11:0]           cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_ack,
  output logic [31:0]           cfg_rdata,

  // Requests into clk_smp
  output logic                  req_toggle,
  output logic                  held_we,
  output logic [11:0]           held_addr,
  output logic [31:0]           held_wdata,
  output logic [31:0]           held_wdata_pair,
  input  logic                  req_ack_toggle,
  input  logic [31:0]           held_rdata,

  // Configuration loads into clk_smp
  output logic                  load_toggle,
  output logic [31:0]           image_threshold,
  output logic [LOOP_WIDTH-1:0] image_loop,
  output logic                  image_restore,
  output logic                  image_plan_valid,
  output logic                  image_active_bank,
  output logic                  image_swap_pending,
  input  logic                  load_ack_toggle,

  // Plan-state reports from clk_smp
  input  logic                  report_toggle,
  input  logic                  report_plan_valid,
  input  logic                  report_active_bank,
  input  logic                  report_swap_pending,
  output logic                  report_ack_toggle
);

  // The low byte of ID is the metal revision: 1 adds the violation masks.
  // Bits 15:8 give the plan depth, 1 for 512 slots and 2 for 1,024. The
  // last address served in clk_smp is that of PLAN_HIGH or TIMING.
`ifdef DWELLTRACK_PLAN1024
  localparam logic [31:0] ID_VALUE     = 32'h4457_0201;
  localparam logic [11:0] SMP_LAST     = 12'h9ff;
`else
  localparam logic [31:0] ID_VALUE     = 32'h4457_0101;
  localparam logic [11:0] SMP_LAST     = 12'h7ff;
`endif
  localparam logic [31:0] THRESH_RESET = 32'h0040_0000;

  // LOOP is kept without its unused bits 15:12
  localparam logic [LOOP_WIDTH-5:0] LOOP_RESET = 'h0_08_441;

  logic        request_q;
  logic        req_acked;
  logic        load_acked;
  logic        report_synced;
  logic        clk_port;
  logic        gate_enable;

  logic        busy;
  logic        sent;
  logic        restore_due;
  logic        restore_sent;
  logic [31:0] threshold;
  logic [LOOP_WIDTH-5:0] loop_fields;
  logic [LOOP_WIDTH-5:0] image_loop_fields;
  logic [2:0]  plan_copy;
  logic [2:0]  image_plan;

  logic        req_idle;
  logic        load_idle;
  logic        report_event;
  logic        smp_ready;
  logic        accept;

  logic        target_id;
  logic        target_thresh;
  logic        target_loop;
  logic        target_smp;
  logic        pattern_even;
  logic        config_write;
  logic        remote;
  logic        needs_smp;

  logic        local_done;
  logic        even_done;
  logic        remote_send;
  logic        remote_done;
  logic        config_send;
  logic        config_done;
  logic        restore_send;
  logic        restore_done;
  logic        access_done;

  logic [31:0] next_threshold;
  logic [LOOP_WIDTH-5:0] next_loop;
  logic [31:0] local_rdata;
  logic [31:0] loop_word;

  // ==========================================================================
  // Free-running part
  // ==========================================================================

  always_ff @(posedge clk_cfg or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= cfg_req;
    end
  end

  // The acknowledge synchronizers have no reset. After a reset of this
  // domain alone they must already show a request or load that clk_smp is
  // still completing, because the held words may not change before it ends.
  sync_cell #(
    .STAGES (3)
  ) u_req_ack_sync (
    .clk   (clk_cfg),
    .rst_n (1'b1),
    .d     (req_ack_toggle),
    .q     (req_acked)
  );

  sync_cell #(
    .STAGES (3)
  ) u_load_ack_sync (
    .clk   (clk_cfg),
    .rst_n (1'b1),
    .d     (load_ack_toggle),
    .q     (load_acked)
  );

  sync_cell #(
    .STAGES (3)
  ) u_report_sync (
    .clk   (clk_cfg),
    .rst_n (rst_n),
    .d     (report_toggle),
    .q     (report_synced)
  );

  assign req_idle     = req_toggle == req_acked;
  assign load_idle    = load_toggle == load_acked;
  assign report_event = rst_smp_in_cfg && (report_synced != report_ack_toggle);

  // The gate runs while clk_cfg is in reset, so that every gated flop sees
  // its reset at a clock edge, and while clk_smp is in reset, to clear this
  // end of the handshakes and to note the restore.
  assign gate_enable = !running | request_q | busy | cfg_ack | report_event | restore_due | !rst_smp_in_cfg;

  clock_gate g_cfg (
    .clk         (clk_cfg),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_port)
  );

  // ==========================================================================
  // Address decode
  // ==========================================================================

  assign target_id     = held_addr == 12'h000;
  assign target_thresh = held_addr == 12'h004;
  assign target_loop   = held_addr == 12'h005;
  assign target_smp    = (held_addr >= 12'h001 && held_addr <= 12'h003)
                         || (held_addr >= 12'h200 && held_addr <= SMP_LAST);
  assign pattern_even  = held_we && held_addr[11:9] == 3'b010 && !held_addr[0];
  assign config_write  = held_we && (target_thresh || target_loop);
  assign remote        = target_smp && !pattern_even;
  assign needs_smp     = target_smp || config_write;

  assign loop_word = {(32 - LOOP_WIDTH)'(0), loop_fields[LOOP_WIDTH-5:12], 4'h0, loop_fields[11:0]};

  always_comb begin
    local_rdata = 32'h0;
    if (!held_we && target_id) begin
      local_rdata = ID_VALUE;
    end
    if (!held_we && target_thresh) begin
      local_rdata = threshold;
    end
    if (!held_we && target_loop) begin
      local_rdata = loop_word;
    end
  end

  // ==========================================================================
  // Access steps
  // ==========================================================================

  // A host access is taken only while both handshakes are idle.
  assign accept    = request_q && !busy && !cfg_ack && req_idle && load_idle;
  assign smp_ready = rst_smp_in_cfg && !restore_due;

  assign local_done   = busy && !needs_smp;
  assign even_done    = busy && pattern_even && smp_ready;
  assign remote_send  = busy && remote && smp_ready && !sent && req_idle;
  assign remote_done  = busy && remote && rst_smp_in_cfg && sent && req_idle;
  assign config_send  = busy && config_write && smp_ready && !sent && load_idle;
  assign config_done  = busy && config_write && rst_smp_in_cfg && sent && load_idle;
  assign restore_send = restore_due && rst_smp_in_cfg && !restore_sent && load_idle;
  assign restore_done = restore_due && rst_smp_in_cfg && restore_sent && load_idle;
  assign access_done  = local_done || even_done || remote_done || config_done;

  // Access state
  always_ff @(posedge clk_port or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      sent <= 1'b0;
    end else begin
      if (accept) begin
        busy <= 1'b1;
      end else if (access_done) begin
        busy <= 1'b0;
      end
      if (!rst_smp_in_cfg || access_done) begin
        sent <= 1'b0;
      end else if (remote_send || config_send) begin
        sent <= 1'b1;
      end
    end
  end

  // Acknowledge and read data
  always_ff @(posedge clk_port or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= 32'h0;
    end else if (access_done) begin
      cfg_ack   <= 1'b1;
      cfg_rdata <= (remote && !held_we) ? held_rdata : local_rdata;
    end else if (cfg_ack && !request_q) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= 32'h0;
    end
  end

  // Held request
  always_ff @(posedge clk_port) begin
    if (accept) begin
      held_we    <= cfg_we;
      held_addr  <= cfg_addr;
      held_wdata <= cfg_wdata;
    end
    if (even_done) begin
      held_wdata_pair <= held_wdata;
    end
  end

  // ==========================================================================
  // THRESH, LOOP and the configuration image
  // ==========================================================================

  assign next_threshold = (config_send && target_thresh) ? held_wdata : threshold;
  assign next_loop      = (config_send && target_loop) ? {held_wdata[LOOP_WIDTH-1:16], held_wdata[11:0]} : loop_fields;

  always_ff @(posedge clk_port or negedge rst_n) begin
    if (!rst_n) begin
      threshold   <= THRESH_RESET;
      loop_fields <= LOOP_RESET;
    end else begin
      threshold   <= next_threshold;
      loop_fields <= next_loop;
    end
  end

  // Every load, a restore too, carries the whole image.
  always_ff @(posedge clk_port) begin
    if (config_send || restore_send) begin
      image_threshold   <= next_threshold;
      image_loop_fields <= next_loop;
      image_restore     <= restore_send;
      image_plan        <= plan_copy;
    end
  end

  assign image_loop         = {image_loop_fields[LOOP_WIDTH-5:12], 4'h0, image_loop_fields[11:0]};
  assign image_plan_valid   = image_plan[0];
  assign image_active_bank  = image_plan[1];
  assign image_swap_pending = image_plan[2];

  // ==========================================================================
  // Handshake toggles
  // ==========================================================================

  always_ff @(posedge clk_port or negedge rst_n) begin
    if (!rst_n) begin
      req_toggle  <= 1'b0;
      load_toggle <= 1'b0;
    end else if (!rst_smp_in_cfg) begin
      req_toggle  <= 1'b0;
      load_toggle <= 1'b0;
    end else begin
      if (remote_send) begin
        req_toggle <= !req_toggle;
      end
      if (config_send || restore_send) begin
        load_toggle <= !load_toggle;
      end
    end
  end

  // ==========================================================================
  // Restore after a reset of clk_smp
  // ==========================================================================

  // restore_due has no reset. A restore then follows every reset of clk_smp,
  // also one that overlaps a reset of this domain.
  always_ff @(posedge clk_port) begin
    if (!rst_smp_in_cfg) begin
      restore_due <= 1'b1;
    end else if (restore_done) begin
      restore_due <= 1'b0;
    end
  end

  always_ff @(posedge clk_port or negedge rst_n) begin
    if (!rst_n) begin
      restore_sent <= 1'b0;
    end else if (!rst_smp_in_cfg || restore_done) begin
      restore_sent <= 1'b0;
    end else if (restore_send) begin
      restore_sent <= 1'b1;
    end
  end

  // ==========================================================================
  // Plan-state copy
  // ==========================================================================

  always_ff @(posedge clk_port or negedge rst_n) begin
    if (!rst_n) begin
      report_ack_toggle <= 1'b0;
      plan_copy         <= 3'b000;
    end else if (!rst_smp_in_cfg) begin
      report_ack_toggle <= 1'b0;
    end else if (report_event) begin
      report_ack_toggle <= report_synced;
      plan_copy         <= {report_swap_pending, report_active_bank, report_plan_valid};
    end
  end

endmodule
