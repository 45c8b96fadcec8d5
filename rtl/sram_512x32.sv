// ============================================================================
// sram_512x32.sv    2 kbyte one-read-write one-read SRAM wrapper
// ============================================================================

module sram_512x32 #(
  parameter bit READ_PORT = 1'b0
) (
  input  logic        scan_en,
  input  logic        clk0,
  input  logic        cs0,
  input  logic        we0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        cs1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  logic clk0_gated;
  logic clk1_gated;

  // The macro is clocked only on cycles with an access, since its internal
  // power is drawn at every clock edge whether it is selected or not.
  fine_gate fg_port0 (
    .clk         (clk0),
    .enable      (cs0),
    .test_enable (scan_en),
    .gated_clk   (clk0_gated)
  );

  if (READ_PORT) begin : g_read
    fine_gate fg_port1 (
      .clk         (clk1),
      .enable      (cs1),
      .test_enable (scan_en),
      .gated_clk   (clk1_gated)
    );
  end else begin : g_unused
    assign clk1_gated = clk1;
  end

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk0_gated),
    .csb0   (~cs0),
    .web0   (~we0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0),
    .clk1   (clk1_gated),
    .csb1   (~cs1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

endmodule
