// ============================================================================
// idle_busy.v    flops that toggle whether or not a dwell is monitored
// ============================================================================

module idle_busy (clk_smp, clk_fab, clk_cfg, d, q);
  input clk_smp;
  input clk_fab;
  input clk_cfg;
  input d;
  output [5:0] q;
  wire [3:0] next;

  sky130_fd_sc_hd__inv_1 flip_0 (.A(q[0]), .Y(next[0]));
  sky130_fd_sc_hd__inv_1 flip_1 (.A(q[1]), .Y(next[1]));
  sky130_fd_sc_hd__inv_1 flip_2 (.A(q[2]), .Y(next[2]));
  sky130_fd_sc_hd__inv_1 flip_3 (.A(q[3]), .Y(next[3]));
  sky130_fd_sc_hd__dfxtp_1 toggle_0 (.CLK(clk_smp), .D(next[0]), .Q(q[0]));
  sky130_fd_sc_hd__dfxtp_1 toggle_1 (.CLK(clk_smp), .D(next[1]), .Q(q[1]));
  sky130_fd_sc_hd__dfxtp_1 toggle_2 (.CLK(clk_smp), .D(next[2]), .Q(q[2]));
  sky130_fd_sc_hd__dfxtp_1 toggle_3 (.CLK(clk_smp), .D(next[3]), .Q(q[3]));
  sky130_fd_sc_hd__dfxtp_1 fabric (.CLK(clk_fab), .D(d), .Q(q[4]));
  sky130_fd_sc_hd__dfxtp_1 configuration (.CLK(clk_cfg), .D(d), .Q(q[5]));
endmodule
