// ============================================================================
// load_counter.sv    counts the loads of one register group
// ============================================================================

`timescale 1ns/1ps

module load_counter #(
  parameter string GROUP = "group"
) (
  input logic clk,
  input logic load
);

  longint from_ns;
  longint to_ns;
  longint loads;

  initial begin
    loads = 0;
    if (!$value$plusargs("load_from_ns=%d", from_ns)) from_ns = 0;
    if (!$value$plusargs("load_to_ns=%d", to_ns)) to_ns = 0;
  end

  // A load is an edge of the group's own clock with its load condition true,
  // taken in the window that the plusargs give.
  always @(posedge clk) begin
    if (load === 1'b1 && $realtime >= real'(from_ns) && $realtime < real'(to_ns)) begin
      loads++;
    end
  end

  final begin
    $display("LOAD %m %s %0d", GROUP, loads);
  end

endmodule
