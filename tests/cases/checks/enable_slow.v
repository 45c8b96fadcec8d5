// ============================================================================
// enable_slow.v    regional gate enable through a long delay chain
// ============================================================================

module enable_slow (clk_smp, clk_fab, clk_cfg, d, q);
  input clk_smp;
  input clk_fab;
  input clk_cfg;
  input d;
  output [2:0] q;
  wire [20:0] chain;
  wire gated;
  wire low;
  wire high;

  sky130_fd_sc_hd__conb_1 tie (.HI(high), .LO(low));
  sky130_fd_sc_hd__dfxtp_1 launch (.CLK(clk_smp), .D(d), .Q(chain[0]));
  sky130_fd_sc_hd__dlygate4sd3_1 delay_1 (.A(chain[0]), .X(chain[1]));
  sky130_fd_sc_hd__dlygate4sd3_1 delay_2 (.A(chain[1]), .X(chain[2]));
  sky130_fd_sc_hd__dlygate4sd3_1 delay_3 (.A(chain[2]), .X(chain[3]));
  sky130_fd_sc_hd__dlygate4sd3_1 delay_4 (.A(chain[3]), .X(chain[4]));
  sky130_fd_sc_hd__dlygate4sd3_1 delay_5 (.A(chain[4]), .X(chain[5]));
  sky130_fd_sc_hd__dlygate4sd3_1 delay_6 (.A(chain[5]), .X(chain[6]));
  sky130_fd_sc_hd__dlygate4sd3_1 delay_7 (.A(chain[6]), .X(chain[7]));
  sky130_fd_sc_hd__dlygate4sd3_1 delay_8 (.A(chain[7]), .X(chain[8]));
  sky130_fd_sc_hd__dlygate4sd3_1 delay_9 (.A(chain[8]), .X(chain[9]));
  sky130_fd_sc_hd__dlygate4sd3_1 delay_10 (.A(chain[9]), .X(chain[10]));
  sky130_fd_sc_hd__dlygate4sd3_1 delay_11 (.A(chain[10]), .X(chain[11]));
  sky130_fd_sc_hd__dlygate4sd3_1 delay_12 (.A(chain[11]), .X(chain[12]));
  sky130_fd_sc_hd__dlygate4sd3_1 delay_13 (.A(chain[12]), .X(chain[13]));
  sky130_fd_sc_hd__dlygate4sd3_1 delay_14 (.A(chain[13]), .X(chain[14]));
  sky130_fd_sc_hd__dlygate4sd3_1 delay_15 (.A(chain[14]), .X(chain[15]));
  sky130_fd_sc_hd__dlygate4sd3_1 delay_16 (.A(chain[15]), .X(chain[16]));
  sky130_fd_sc_hd__dlygate4sd3_1 delay_17 (.A(chain[16]), .X(chain[17]));
  sky130_fd_sc_hd__dlygate4sd3_1 delay_18 (.A(chain[17]), .X(chain[18]));
  sky130_fd_sc_hd__dlygate4sd3_1 delay_19 (.A(chain[18]), .X(chain[19]));
  sky130_fd_sc_hd__dlygate4sd3_1 delay_20 (.A(chain[19]), .X(chain[20]));
  sky130_fd_sc_hd__sdlclkp_4 \g_fe.u_icg  (.CLK(clk_smp), .GATE(chain[20]), .SCE(low), .GCLK(gated));
  sky130_fd_sc_hd__dfxtp_1 capture (.CLK(gated), .D(d), .Q(q[0]));
  sky130_fd_sc_hd__dfxtp_1 fabric (.CLK(clk_fab), .D(d), .Q(q[1]));
  sky130_fd_sc_hd__dfxtp_1 configuration (.CLK(clk_cfg), .D(d), .Q(q[2]));
endmodule
