// ============================================================================
// reset_unknown.sv    top level whose violation flag has no reset
// ============================================================================

module dwelltrack (
  input  logic        clk_smp,
  input  logic        clk_fab,
  input  logic        clk_cfg,
  input  logic        rst_smp_n,
  input  logic        rst_fab_n,
  input  logic        rst_cfg_n,
  input  logic [63:0] smp_tdata,
  input  logic        smp_tvalid,
  input  logic        smp_frame_sync,
  output logic [31:0] rec_tdata,
  output logic        rec_tvalid,
  output logic        rec_tlast,
  input  logic        rec_tready,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        viol_flag,
  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  input  logic        test_mode,
  output logic [9:0]  scan_out
);

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) rec_tvalid <= 1'b0;
    else            rec_tvalid <= smp_tvalid;
  end

  always_ff @(posedge clk_smp) begin
    viol_flag <= viol_flag | smp_frame_sync;
  end

  assign rec_tdata = '0;
  assign rec_tlast = 1'b0;
  assign cfg_ack   = 1'b0;
  assign cfg_rdata = '0;
  assign scan_out  = '0;

endmodule
