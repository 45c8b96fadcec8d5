// ============================================================================
// sram_1024x32.sv    1,024-word plan bank of two 2 kbyte SRAMs
// ============================================================================

module sram_1024x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        cs,
  input  logic        we,
  input  logic [9:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] word
);

  logic        low_cs;
  logic        high_cs;
  logic [31:0] low_dout;
  logic [31:0] high_dout;
  logic        low_read;
  logic        high_read;
  logic [31:0] low_word;
  logic [31:0] high_word;
  logic        word_high;

  // Port 1 of either macro is not used, as on the 512-word banks
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] low_dout1;
  logic [31:0] high_dout1;
  /* verilator lint_on UNUSEDSIGNAL */

  // ==========================================================================
  // Macros
  // ==========================================================================

  // Address bit 9 selects the macro. Each port 0 has its own fine gate in
  // its wrapper, so a macro is clocked only on its own accesses.
  assign low_cs  = cs & ~addr[9];
  assign high_cs = cs & addr[9];

  sram_512x32 u_low (
    .scan_en (scan_en),
    .clk0    (clk),
    .cs0     (low_cs),
    .we0     (we),
    .wmask0  (4'hf),
    .addr0   (addr[8:0]),
    .din0    (din),
    .dout0   (low_dout),
    .clk1    (1'b0),
    .cs1     (1'b0),
    .addr1   (9'd0),
    .dout1   (low_dout1)
  );

  sram_512x32 u_high (
    .scan_en (scan_en),
    .clk0    (clk),
    .cs0     (high_cs),
    .we0     (we),
    .wmask0  (4'hf),
    .addr0   (addr[8:0]),
    .din0    (din),
    .dout0   (high_dout),
    .clk1    (1'b0),
    .cs1     (1'b0),
    .addr1   (9'd0),
    .dout1   (high_dout1)
  );

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_read  <= 1'b0;
      high_read <= 1'b0;
    end else begin
      low_read  <= low_cs & ~we;
      high_read <= high_cs & ~we;
    end
  end

  // Each macro output goes straight into its own register. The registers
  // keep their load condition and no fine gate, as the 512-word plan words
  // do. The select is taken with the data, so that a read of the other
  // macro in the next cycle cannot switch a word that is still in use.
  always_ff @(posedge clk) begin
    if (low_read) begin
      low_word <= low_dout;
    end
    if (high_read) begin
      high_word <= high_dout;
    end
    if (low_read || high_read) begin
      word_high <= high_read;
    end
  end

  assign word = word_high ? high_word : low_word;

endmodule
