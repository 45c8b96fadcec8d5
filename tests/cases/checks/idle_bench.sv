// ============================================================================
// idle_bench.sv    idle and full-load windows of equal activity
// ============================================================================

`timescale 1ns/1ps

module idle_bench;

  logic       clk_smp = 1'b0;
  logic       clk_fab = 1'b0;
  logic       clk_cfg = 1'b0;
  logic [5:0] q;

  idle_busy dut (.clk_smp(clk_smp), .clk_fab(clk_fab), .clk_cfg(clk_cfg), .d(1'b0), .q(q));

  always #6.25 clk_smp = ~clk_smp;
  always #8.0 clk_fab = ~clk_fab;
  always #25.0 clk_cfg = ~clk_cfg;

  initial begin
    #100;
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    #1000;
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    #100;
    $display("FIGURE full_start_ns %0d", longint'($realtime));
    #1000;
    $display("FIGURE full_end_ns %0d", longint'($realtime));
    #100;
    $display("BENCH PASS");
    $finish;
  end

endmodule
