// ============================================================================
// reset_bench.sv    four-state check of the control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module reset_bench;

  localparam real SMP_HALF  = 6.25;
  localparam real FAB_HALF  = 8.0;
  localparam real CFG_HALF  = 25.0;
  localparam real RESET_NS  = 200.0;
  localparam int  CYCLES    = 800;

  logic        clk_smp = 1'b0;
  logic        clk_fab = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_smp_n = 1'b0;
  logic        rst_fab_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic [63:0] smp_tdata = '0;
  logic        smp_tvalid = 1'b0;
  logic        smp_frame_sync = 1'b0;
  logic [31:0] rec_tdata;
  logic        rec_tvalid;
  logic        rec_tlast;
  logic        rec_tready = 1'b0;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        viol_flag;
  logic        scan_en = 1'b0;
  logic [9:0]  scan_in = '0;
  logic        test_mode = 1'b0;
  logic [9:0]  scan_out;

  dwelltrack dut (.*);

  // Clocks start apart, so that no two edges meet at the release.
  initial begin
    #1.3;
    forever #SMP_HALF clk_smp = ~clk_smp;
  end

  initial begin
    #2.9;
    forever #FAB_HALF clk_fab = ~clk_fab;
  end

  initial begin
    #4.7;
    forever #CFG_HALF clk_cfg = ~clk_cfg;
  end

  // Resets
  initial begin
    #RESET_NS;
    rst_smp_n = 1'b1;
    rst_fab_n = 1'b1;
    rst_cfg_n = 1'b1;
  end

  // Control outputs at every clock edge after the release
  bit       checking = 1'b0;
  int       samples = 0;
  int       unknown [string];
  realtime  first [string];

  task automatic look(string name, logic [9:0] value);
    if ($isunknown(value)) begin
      if (!unknown.exists(name)) begin
        unknown[name] = 0;
        first[name] = $realtime;
      end
      unknown[name]++;
    end
  endtask

  always @(clk_smp or clk_fab or clk_cfg) begin
    if (checking) begin
      samples++;
      look("cfg_ack", {9'd0, cfg_ack});
      look("rec_tvalid", {9'd0, rec_tvalid});
      look("rec_tlast", {9'd0, rec_tlast});
      look("viol_flag", {9'd0, viol_flag});
      look("scan_out", scan_out);
    end
  end

  initial begin
    #RESET_NS;
    checking = 1'b1;
    repeat (CYCLES) @(posedge clk_smp);
    checking = 1'b0;
    foreach (unknown[name])
      $display("RESET UNKNOWN %s %0d first %0.1f", name, unknown[name], first[name]);
    $display("RESET SAMPLES %0d CYCLES %0d", samples, CYCLES);
    $finish;
  end

endmodule
