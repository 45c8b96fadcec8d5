// ============================================================================
// scan_broken.v    two short chains, one shorter than reported, one stuck
// ============================================================================

module scan_broken (clk_smp, scan_en, test_mode, scan_in, scan_out);
  input clk_smp;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire high;
  wire low;
  wire [1:0] first;
  wire last;

  sky130_fd_sc_hd__conb_1 tie (.HI(high), .LO(low));

  sky130_fd_sc_hd__sdfxtp_1 chain_0_a (.CLK(clk_smp), .D(low), .SCD(scan_in[0]), .SCE(scan_en), .Q(first[0]));
  sky130_fd_sc_hd__sdfxtp_1 chain_0_b (.CLK(clk_smp), .D(low), .SCD(first[0]), .SCE(scan_en), .Q(last));
  sky130_fd_sc_hd__buf_2 driver_0 (.A(last), .X(scan_out[0]));

  // The second flop of chain 1 never sees the scan enable.
  sky130_fd_sc_hd__sdfxtp_1 chain_1_a (.CLK(clk_smp), .D(low), .SCD(scan_in[1]), .SCE(scan_en), .Q(first[1]));
  sky130_fd_sc_hd__sdfxtp_1 chain_1_b (.CLK(clk_smp), .D(low), .SCD(first[1]), .SCE(low), .Q(scan_out[1]));
endmodule
