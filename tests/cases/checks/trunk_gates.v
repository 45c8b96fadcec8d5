// ============================================================================
// trunk_gates.v    regional gates of every clock behind delay cells
// ============================================================================

module trunk_gates (clk_smp, clk_fab, clk_cfg, d);
  input clk_smp;
  input clk_fab;
  input clk_cfg;
  input d;
  wire high;
  wire low;
  wire [1:0] near;
  wire [2:0] far;
  wire fab_branch;
  wire cfg_branch;
  wire [1:0] region;
  wire record;
  wire port;

  sky130_fd_sc_hd__conb_1 tie (.HI(high), .LO(low));

  sky130_fd_sc_hd__dlygate4sd1_1 delay_0 (.A(clk_smp), .X(near[0]));
  sky130_fd_sc_hd__clkbuf_1 delay_1 (.A(near[0]), .X(near[1]));
  sky130_fd_sc_hd__sdlclkp_4 \g_fe.u_icg  (.CLK(near[1]), .GATE(high), .SCE(low), .GCLK(region[0]));
  sky130_fd_sc_hd__dfxtp_1 front (.CLK(region[0]), .D(d), .Q());

  sky130_fd_sc_hd__dlygate4sd1_1 delay_2 (.A(clk_smp), .X(far[0]));
  sky130_fd_sc_hd__dlymetal6s2s_1 delay_3 (.A(far[0]), .X(far[1]));
  sky130_fd_sc_hd__clkbuf_1 delay_4 (.A(far[1]), .X(far[2]));
  sky130_fd_sc_hd__sdlclkp_4 \g_corr.u_icg  (.CLK(far[2]), .GATE(high), .SCE(low), .GCLK(region[1]));
  sky130_fd_sc_hd__dfxtp_1 correlator (.CLK(region[1]), .D(d), .Q());

  sky130_fd_sc_hd__dlygate4sd1_1 delay_5 (.A(clk_fab), .X(fab_branch));
  sky130_fd_sc_hd__sdlclkp_4 \u_record_stream.g_fab.u_icg  (.CLK(fab_branch), .GATE(high), .SCE(low), .GCLK(record));
  sky130_fd_sc_hd__dfxtp_1 fabric (.CLK(record), .D(d), .Q());

  sky130_fd_sc_hd__dlygate4sd1_1 delay_6 (.A(clk_cfg), .X(cfg_branch));
  sky130_fd_sc_hd__sdlclkp_4 \u_register_port.g_cfg.u_icg  (.CLK(cfg_branch), .GATE(high), .SCE(low), .GCLK(port));
  sky130_fd_sc_hd__dfxtp_1 configuration (.CLK(port), .D(d), .Q());
endmodule
