// ============================================================================
// trunk_bound.v    clk_smp leaf between the insertion bound and budget
// ============================================================================

module trunk_bound (clk_smp, clk_fab, clk_cfg, d);
  input clk_smp;
  input clk_fab;
  input clk_cfg;
  input d;
  wire high;
  wire low;
  wire region;
  wire [4:0] late;
  wire record;
  wire [1:0] stream;
  wire port;

  sky130_fd_sc_hd__conb_1 tie (.HI(high), .LO(low));

  sky130_fd_sc_hd__sdlclkp_4 \g_fe.u_icg  (.CLK(clk_smp), .GATE(high), .SCE(low), .GCLK(region));
  sky130_fd_sc_hd__dlygate4sd3_1 delay_0 (.A(region), .X(late[0]));
  sky130_fd_sc_hd__dlygate4sd3_1 delay_1 (.A(late[0]), .X(late[1]));
  sky130_fd_sc_hd__dlygate4sd1_1 delay_2 (.A(late[1]), .X(late[2]));
  sky130_fd_sc_hd__clkbuf_1 delay_3 (.A(late[2]), .X(late[3]));
  sky130_fd_sc_hd__clkbuf_2 delay_4 (.A(late[3]), .X(late[4]));
  sky130_fd_sc_hd__dfxtp_1 sample (.CLK(late[4]), .D(d), .Q());

  sky130_fd_sc_hd__sdlclkp_4 \u_record_stream.g_fab.u_icg  (.CLK(clk_fab), .GATE(high), .SCE(low), .GCLK(record));
  sky130_fd_sc_hd__dlygate4sd3_1 delay_5 (.A(record), .X(stream[0]));
  sky130_fd_sc_hd__dlygate4sd3_1 delay_6 (.A(stream[0]), .X(stream[1]));
  sky130_fd_sc_hd__dfxtp_1 fabric (.CLK(stream[1]), .D(d), .Q());

  sky130_fd_sc_hd__sdlclkp_4 \u_register_port.g_cfg.u_icg  (.CLK(clk_cfg), .GATE(high), .SCE(low), .GCLK(port));
  sky130_fd_sc_hd__dfxtp_1 configuration (.CLK(port), .D(d), .Q());
endmodule
