// ============================================================================
// load_unreadable.sv    load probe whose report line has no count
// ============================================================================

module load_unreadable (
  input logic clk,
  input logic load
);

  final begin
    $display("LOAD %m entries many");
  end

endmodule

bind tracker load_unreadable u_load_unreadable (.clk(clk), .load(push));
