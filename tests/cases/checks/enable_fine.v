// ============================================================================
// enable_fine.v    fine gates with a waived and an unconstrained enable
// ============================================================================

module enable_fine (clk_smp, clk_fab, clk_cfg, d, free_enable);
  input clk_smp;
  input clk_fab;
  input clk_cfg;
  input d;
  input free_enable;
  wire high;
  wire low;
  wire region_enable;
  wire region;
  wire load;
  wire load_late;
  wire group_a;
  wire group_b;

  sky130_fd_sc_hd__conb_1 tie (.HI(high), .LO(low));
  sky130_fd_sc_hd__dfxtp_1 open_region (.CLK(clk_smp), .D(d), .Q(region_enable));
  sky130_fd_sc_hd__sdlclkp_4 \g_fe.u_icg  (.CLK(clk_smp), .GATE(region_enable), .SCE(low), .GCLK(region));
  sky130_fd_sc_hd__dfxtp_1 launch (.CLK(region), .D(d), .Q(load));
  sky130_fd_sc_hd__buf_1 enable_buffer (.A(load), .X(load_late));
  sky130_fd_sc_hd__sdlclkp_4 \u_unit.fg_waived.u_icg  (.CLK(region), .GATE(load_late), .SCE(low), .GCLK(group_a));
  sky130_fd_sc_hd__sdlclkp_4 \u_unit.fg_open.u_icg  (.CLK(region), .GATE(free_enable), .SCE(low), .GCLK(group_b));
  sky130_fd_sc_hd__dfxtp_1 member_a (.CLK(group_a), .D(d), .Q());
  sky130_fd_sc_hd__dfxtp_1 member_b (.CLK(group_b), .D(d), .Q());
  sky130_fd_sc_hd__dfxtp_1 fabric (.CLK(clk_fab), .D(d), .Q());
  sky130_fd_sc_hd__dfxtp_1 configuration (.CLK(clk_cfg), .D(d), .Q());
endmodule
