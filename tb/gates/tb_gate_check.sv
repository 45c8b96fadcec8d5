// ============================================================================
// tb_gate_check.sv    clock gate monitor bound to the kit cell
// ============================================================================

`timescale 1ns/1ps

module tb_gate_check (
  input logic CLK,
  input logic SCE,
  input logic GCLK
);

  int   gate;
  logic passed;

  // Registered after time 0, so that the bench has set its own state first
  initial begin
    passed = 1'b0;
    gate   = -1;
    #1.0;
    gate = tb_dwelltrack.gate_number($sformatf("%m"));
    if (gate >= 0) begin
      tb_dwelltrack.gate_found[gate]++;
    end
  end

  always @(posedge GCLK) begin
    passed = 1'b1;
  end

  // Judged at the falling edge, when the bench cycle of the edge is settled
  always @(negedge CLK) begin
    if (passed && gate >= 0 && SCE !== 1'b1) begin
      tb_dwelltrack.gate_opened(gate);
    end
    passed = 1'b0;
  end

endmodule

bind sky130_fd_sc_hd__sdlclkp_4 tb_gate_check u_gate_check (
  .CLK  (CLK),
  .SCE  (SCE),
  .GCLK (GCLK)
);
