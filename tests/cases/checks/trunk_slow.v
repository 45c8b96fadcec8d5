// ============================================================================
// trunk_slow.v    clock trunk with a slow branch to a regional gate
// ============================================================================

module trunk_slow (clk_smp, clk_fab, clk_cfg, d, q);
  input clk_smp;
  input clk_fab;
  input clk_cfg;
  input d;
  output [3:0] q;
  wire [5:0] branch;
  wire gated;
  wire high;
  wire low;

  sky130_fd_sc_hd__dlygate4sd3_1 delay_0 (.A(clk_smp), .X(branch[0]));
  sky130_fd_sc_hd__dlygate4sd3_1 delay_1 (.A(branch[0]), .X(branch[1]));
  sky130_fd_sc_hd__dlygate4sd3_1 delay_2 (.A(branch[1]), .X(branch[2]));
  sky130_fd_sc_hd__dlygate4sd3_1 delay_3 (.A(branch[2]), .X(branch[3]));
  sky130_fd_sc_hd__dlygate4sd3_1 delay_4 (.A(branch[3]), .X(branch[4]));
  sky130_fd_sc_hd__dlygate4sd3_1 delay_5 (.A(branch[4]), .X(branch[5]));
  sky130_fd_sc_hd__conb_1 tie (.HI(high), .LO(low));
  sky130_fd_sc_hd__sdlclkp_4 \g_fe.u_icg  (.CLK(branch[5]), .GATE(high), .SCE(low), .GCLK(gated));

  sky130_fd_sc_hd__dfxtp_1 late (.CLK(gated), .D(d), .Q(q[0]));
  sky130_fd_sc_hd__dfxtp_1 early (.CLK(clk_smp), .D(d), .Q(q[1]));
  sky130_fd_sc_hd__dfxtp_1 fabric (.CLK(clk_fab), .D(d), .Q(q[2]));
  sky130_fd_sc_hd__dfxtp_1 configuration (.CLK(clk_cfg), .D(d), .Q(q[3]));
endmodule
