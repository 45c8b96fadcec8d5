// ============================================================================
// fine_gate_monitor.sv    counts the open cycles of every fine gate
// ============================================================================

`timescale 1ns/1ps

module fine_gate_monitor (
  input logic test_enable,
  input logic gated_clk
);

  longint from_ns;
  longint to_ns;
  longint opened;

  initial begin
    opened = 0;
    if (!$value$plusargs("load_from_ns=%d", from_ns)) from_ns = 0;
    if (!$value$plusargs("load_to_ns=%d", to_ns)) to_ns = 0;
  end

  // The gated clock itself is watched, so that the count is what the cell
  // passes. Edges in shift are left out, and so is a rise to an unknown
  // level, which is no clock edge.
  always @(posedge gated_clk) begin
    if (gated_clk === 1'b1 && test_enable === 1'b0
        && $realtime >= real'(from_ns) && $realtime < real'(to_ns)) begin
      opened++;
    end
  end

  final begin
    $display("OPEN %m %0d", opened);
  end

endmodule

bind fine_gate fine_gate_monitor u_fine_gate_monitor (
  .test_enable (test_enable),
  .gated_clk   (gated_clk)
);
