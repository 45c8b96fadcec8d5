// ============================================================================
// sky130_sram_2kbyte_1rw1r_32x512_8.v    2 kbyte SRAM macro model for simulation
// ============================================================================

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [8:0]  addr0,
  input  wire [31:0] din0,
  output reg  [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [8:0]  addr1,
  output reg  [31:0] dout1
);

  reg [31:0] mem [0:511];
  reg        read0;
  reg        read1;
  reg [8:0]  read_addr0;
  reg [8:0]  read_addr1;

  // ==========================================================================
  // Port 0, read and write
  // ==========================================================================

  always @(posedge clk0) begin
    read0      <= !csb0 && web0;
    read_addr0 <= addr0;
    if (!csb0 && !web0) begin
      if (wmask0[0]) begin
        mem[addr0][7:0] <= din0[7:0];
      end
      if (wmask0[1]) begin
        mem[addr0][15:8] <= din0[15:8];
      end
      if (wmask0[2]) begin
        mem[addr0][23:16] <= din0[23:16];
      end
      if (wmask0[3]) begin
        mem[addr0][31:24] <= din0[31:24];
      end
    end
  end

  // Read data follows the falling edge after the address edge and holds
  // until the next read
  always @(negedge clk0) begin
    if (read0) begin
      dout0 <= mem[read_addr0];
    end
  end

  // ==========================================================================
  // Port 1, read only
  // ==========================================================================

  always @(posedge clk1) begin
    read1      <= !csb1;
    read_addr1 <= addr1;
  end

  always @(negedge clk1) begin
    if (read1) begin
      dout1 <= mem[read_addr1];
    end
  end

endmodule
