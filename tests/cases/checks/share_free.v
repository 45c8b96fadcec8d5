// ============================================================================
// share_free.v    most sample-clock flops outside the regional gates
// ============================================================================

module share_free (clk_smp, d, q);
  input clk_smp;
  input d;
  output [4:0] q;
  wire high;
  wire low;
  wire region;
  wire unit_clock;
  wire buffered;

  sky130_fd_sc_hd__conb_1 tie (.HI(high), .LO(low));
  sky130_fd_sc_hd__sdlclkp_4 \g_fe.u_icg  (.CLK(clk_smp), .GATE(high), .SCE(low), .GCLK(region));
  sky130_fd_sc_hd__sdlclkp_4 \u_unit.g_aux.u_icg  (.CLK(clk_smp), .GATE(high), .SCE(low), .GCLK(unit_clock));
  sky130_fd_sc_hd__clkbuf_4 root (.A(clk_smp), .X(buffered));

  sky130_fd_sc_hd__dfxtp_1 gated (.CLK(region), .D(d), .Q(q[0]));
  sky130_fd_sc_hd__dfxtp_1 other (.CLK(unit_clock), .D(d), .Q(q[1]));
  sky130_fd_sc_hd__dfxtp_1 free_0 (.CLK(buffered), .D(d), .Q(q[2]));
  sky130_fd_sc_hd__dfxtp_1 free_1 (.CLK(buffered), .D(d), .Q(q[3]));
  sky130_fd_sc_hd__dfxtp_1 free_2 (.CLK(clk_smp), .D(d), .Q(q[4]));
endmodule
