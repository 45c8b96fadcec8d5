// ============================================================================
// share_fine.v    flops behind fine gates with and without a regional gate
// ============================================================================

module share_fine (clk_smp, d, q);
  input clk_smp;
  input d;
  output [4:0] q;
  wire high;
  wire low;
  wire region;
  wire group;
  wire free_group;

  sky130_fd_sc_hd__conb_1 tie (.HI(high), .LO(low));
  sky130_fd_sc_hd__sdlclkp_4 \g_fe.u_icg  (.CLK(clk_smp), .GATE(high), .SCE(low), .GCLK(region));
  sky130_fd_sc_hd__sdlclkp_4 \u_unit.fg_held.u_icg  (.CLK(region), .GATE(high), .SCE(low), .GCLK(group));
  sky130_fd_sc_hd__sdlclkp_4 \u_unit.fg_loose.u_icg  (.CLK(clk_smp), .GATE(high), .SCE(low), .GCLK(free_group));

  sky130_fd_sc_hd__dfxtp_1 held_0 (.CLK(group), .D(d), .Q(q[0]));
  sky130_fd_sc_hd__dfxtp_1 held_1 (.CLK(group), .D(d), .Q(q[1]));
  sky130_fd_sc_hd__dfxtp_1 loose_0 (.CLK(free_group), .D(d), .Q(q[2]));
  sky130_fd_sc_hd__dfxtp_1 loose_1 (.CLK(free_group), .D(d), .Q(q[3]));
  sky130_fd_sc_hd__dfxtp_1 loose_2 (.CLK(free_group), .D(d), .Q(q[4]));
endmodule
