// ============================================================================
// reset_control.sv    reset synchronizers and partner reset copies
// ============================================================================

module reset_control (
  input  logic clk_smp,
  input  logic clk_fab,
  input  logic clk_cfg,
  input  logic rst_smp_n,
  input  logic rst_fab_n,
  input  logic rst_cfg_n,
  input  logic test_mode,
  output logic rst_smp_n_sync,
  output logic rst_fab_n_sync,
  output logic rst_cfg_n_sync,
  output logic rst_cfg_in_smp,
  output logic rst_fab_in_smp,
  output logic rst_smp_in_cfg,
  output logic rst_smp_in_fab,
  output logic smp_running,
  output logic fab_running,
  output logic cfg_running
);

  // ==========================================================================
  // Own-domain resets
  // ==========================================================================

  reset_sync u_smp_sync (
    .clk       (clk_smp),
    .rst_pin_n (rst_smp_n),
    .test_mode (test_mode),
    .rst_n     (rst_smp_n_sync)
  );

  reset_sync u_fab_sync (
    .clk       (clk_fab),
    .rst_pin_n (rst_fab_n),
    .test_mode (test_mode),
    .rst_n     (rst_fab_n_sync)
  );

  reset_sync u_cfg_sync (
    .clk       (clk_cfg),
    .rst_pin_n (rst_cfg_n),
    .test_mode (test_mode),
    .rst_n     (rst_cfg_n_sync)
  );

  // ==========================================================================
  // Partner copies
  // ==========================================================================

  // Each copy is low while the partner is in reset. It is launched from a
  // register of the partner domain, because the synchronized reset nets must
  // drive asynchronous resets only. The copies are not cleared by the own
  // reset, so after resets that overlap each domain still sees that its
  // partner was reset.

  // Launch registers
  always_ff @(posedge clk_smp or negedge rst_smp_n_sync) begin
    if (!rst_smp_n_sync) begin
      smp_running <= 1'b0;
    end else begin
      smp_running <= 1'b1;
    end
  end

  always_ff @(posedge clk_fab or negedge rst_fab_n_sync) begin
    if (!rst_fab_n_sync) begin
      fab_running <= 1'b0;
    end else begin
      fab_running <= 1'b1;
    end
  end

  always_ff @(posedge clk_cfg or negedge rst_cfg_n_sync) begin
    if (!rst_cfg_n_sync) begin
      cfg_running <= 1'b0;
    end else begin
      cfg_running <= 1'b1;
    end
  end

  // Synchronizers
  sync_cell #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_cfg_in_smp (
    .clk   (clk_smp),
    .rst_n (1'b1),
    .d     (cfg_running),
    .q     (rst_cfg_in_smp)
  );

  sync_cell #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_fab_in_smp (
    .clk   (clk_smp),
    .rst_n (1'b1),
    .d     (fab_running),
    .q     (rst_fab_in_smp)
  );

  sync_cell #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_smp_in_cfg (
    .clk   (clk_cfg),
    .rst_n (1'b1),
    .d     (smp_running),
    .q     (rst_smp_in_cfg)
  );

  sync_cell #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_smp_in_fab (
    .clk   (clk_fab),
    .rst_n (1'b1),
    .d     (smp_running),
    .q     (rst_smp_in_fab)
  );

endmodule
