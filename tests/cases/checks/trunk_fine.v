// ============================================================================
// trunk_fine.v    fine gate behind a delay chain, on a weak leaf
// ============================================================================

module trunk_fine (clk_smp, clk_fab, clk_cfg, d);
  input clk_smp;
  input clk_fab;
  input clk_cfg;
  input d;
  wire high;
  wire low;
  wire region;
  wire [6:0] late;
  wire group;
  wire leaf;

  sky130_fd_sc_hd__conb_1 tie (.HI(high), .LO(low));
  sky130_fd_sc_hd__sdlclkp_4 \g_fe.u_icg  (.CLK(clk_smp), .GATE(high), .SCE(low), .GCLK(region));
  sky130_fd_sc_hd__dlygate4sd3_1 delay_0 (.A(region), .X(late[0]));
  sky130_fd_sc_hd__dlygate4sd3_1 delay_1 (.A(late[0]), .X(late[1]));
  sky130_fd_sc_hd__dlygate4sd3_1 delay_2 (.A(late[1]), .X(late[2]));
  sky130_fd_sc_hd__dlygate4sd3_1 delay_3 (.A(late[2]), .X(late[3]));
  sky130_fd_sc_hd__dlygate4sd3_1 delay_4 (.A(late[3]), .X(late[4]));
  sky130_fd_sc_hd__dlygate4sd3_1 delay_5 (.A(late[4]), .X(late[5]));
  sky130_fd_sc_hd__dlygate4sd3_1 delay_6 (.A(late[5]), .X(late[6]));
  sky130_fd_sc_hd__sdlclkp_4 \u_unit.fg_group.u_icg  (.CLK(late[6]), .GATE(high), .SCE(low), .GCLK(group));
  sky130_fd_sc_hd__clkbuf_1 weak (.A(group), .X(leaf));

  sky130_fd_sc_hd__dfxtp_1 member_0 (.CLK(leaf), .D(d), .Q());
  sky130_fd_sc_hd__dfxtp_1 member_1 (.CLK(leaf), .D(d), .Q());
  sky130_fd_sc_hd__dfxtp_1 member_2 (.CLK(leaf), .D(d), .Q());
  sky130_fd_sc_hd__dfxtp_1 member_3 (.CLK(leaf), .D(d), .Q());
  sky130_fd_sc_hd__dfxtp_1 member_4 (.CLK(leaf), .D(d), .Q());
  sky130_fd_sc_hd__dfxtp_1 member_5 (.CLK(leaf), .D(d), .Q());
  sky130_fd_sc_hd__dfxtp_1 member_6 (.CLK(leaf), .D(d), .Q());
  sky130_fd_sc_hd__dfxtp_1 member_7 (.CLK(leaf), .D(d), .Q());
  sky130_fd_sc_hd__dfxtp_1 member_8 (.CLK(leaf), .D(d), .Q());
  sky130_fd_sc_hd__dfxtp_1 member_9 (.CLK(leaf), .D(d), .Q());
  sky130_fd_sc_hd__dfxtp_1 member_10 (.CLK(leaf), .D(d), .Q());
  sky130_fd_sc_hd__dfxtp_1 member_11 (.CLK(leaf), .D(d), .Q());
  sky130_fd_sc_hd__dfxtp_1 member_12 (.CLK(leaf), .D(d), .Q());
  sky130_fd_sc_hd__dfxtp_1 member_13 (.CLK(leaf), .D(d), .Q());
  sky130_fd_sc_hd__dfxtp_1 member_14 (.CLK(leaf), .D(d), .Q());
  sky130_fd_sc_hd__dfxtp_1 member_15 (.CLK(leaf), .D(d), .Q());
  sky130_fd_sc_hd__dfxtp_1 member_16 (.CLK(leaf), .D(d), .Q());
  sky130_fd_sc_hd__dfxtp_1 member_17 (.CLK(leaf), .D(d), .Q());
  sky130_fd_sc_hd__dfxtp_1 member_18 (.CLK(leaf), .D(d), .Q());
  sky130_fd_sc_hd__dfxtp_1 member_19 (.CLK(leaf), .D(d), .Q());
  sky130_fd_sc_hd__dfxtp_1 member_20 (.CLK(leaf), .D(d), .Q());
  sky130_fd_sc_hd__dfxtp_1 member_21 (.CLK(leaf), .D(d), .Q());
  sky130_fd_sc_hd__dfxtp_1 member_22 (.CLK(leaf), .D(d), .Q());
  sky130_fd_sc_hd__dfxtp_1 member_23 (.CLK(leaf), .D(d), .Q());
  sky130_fd_sc_hd__dfxtp_1 member_24 (.CLK(leaf), .D(d), .Q());
  sky130_fd_sc_hd__dfxtp_1 member_25 (.CLK(leaf), .D(d), .Q());
  sky130_fd_sc_hd__dfxtp_1 member_26 (.CLK(leaf), .D(d), .Q());
  sky130_fd_sc_hd__dfxtp_1 member_27 (.CLK(leaf), .D(d), .Q());
  sky130_fd_sc_hd__dfxtp_1 member_28 (.CLK(leaf), .D(d), .Q());
  sky130_fd_sc_hd__dfxtp_1 member_29 (.CLK(leaf), .D(d), .Q());
  sky130_fd_sc_hd__dfxtp_1 member_30 (.CLK(leaf), .D(d), .Q());
  sky130_fd_sc_hd__dfxtp_1 member_31 (.CLK(leaf), .D(d), .Q());
  sky130_fd_sc_hd__dfxtp_1 member_32 (.CLK(leaf), .D(d), .Q());
  sky130_fd_sc_hd__dfxtp_1 member_33 (.CLK(leaf), .D(d), .Q());
  sky130_fd_sc_hd__dfxtp_1 member_34 (.CLK(leaf), .D(d), .Q());
  sky130_fd_sc_hd__dfxtp_1 member_35 (.CLK(leaf), .D(d), .Q());
  sky130_fd_sc_hd__dfxtp_1 member_36 (.CLK(leaf), .D(d), .Q());
  sky130_fd_sc_hd__dfxtp_1 member_37 (.CLK(leaf), .D(d), .Q());
  sky130_fd_sc_hd__dfxtp_1 member_38 (.CLK(leaf), .D(d), .Q());
  sky130_fd_sc_hd__dfxtp_1 member_39 (.CLK(leaf), .D(d), .Q());

  sky130_fd_sc_hd__dfxtp_1 early (.CLK(clk_smp), .D(d), .Q());
  sky130_fd_sc_hd__dfxtp_1 fabric (.CLK(clk_fab), .D(d), .Q());
  sky130_fd_sc_hd__dfxtp_1 configuration (.CLK(clk_cfg), .D(d), .Q());
endmodule
