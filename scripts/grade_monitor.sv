// ============================================================================
// grade_monitor.sv    record, flag and status trace of a bench run
// ============================================================================

`timescale 1ns/1ps

module grade_monitor;

  integer      trace;
  string       path;

  // clk_smp side
  int          epoch;
  int          cycle;
  logic        flag_last;
  int          bench_last;

  // clk_cfg side
  logic        ack_last;

  initial begin
    epoch      = 0;
    cycle      = 0;
    flag_last  = 1'b0;
    ack_last   = 1'b0;
    bench_last = -1;
    if (!$value$plusargs("grade_trace=%s", path)) begin
      $display("GRADE TRACE FAIL no +grade_trace");
      $finish(1);
    end
    trace = $fopen(path, "w");
    if (trace == 0) begin
      $display("GRADE TRACE FAIL cannot write %s", path);
      $finish(1);
    end
    $fdisplay(trace, "trace");

    // The bench sets its period at time 0
    #1.0;
    $fdisplay(trace, "period_ns %0.3f", tb_dwelltrack.smp_period);
  end

  final begin
    $fdisplay(trace, "end");
    $fclose(trace);
  end

  // ==========================================================================
  // clk_smp cycles
  // ==========================================================================

  // Cycles count the rising edges of clk_smp since the last release of
  // rst_smp_n, and each release starts an epoch.
  always @(posedge tb_dwelltrack.rst_smp_n) begin
    epoch     = epoch + 1;
    cycle     = 0;
    flag_last = 1'b0;
    $fdisplay(trace, "release %0d", epoch);
  end

  always @(posedge tb_dwelltrack.clk_smp) begin
    if (tb_dwelltrack.rst_smp_n === 1'b1) begin
      cycle = cycle + 1;
    end
  end

  // Sampled mid-cycle. A write strobe seen here is taken by the next edge,
  // so it is logged with that edge's cycle. A flag seen high was set by the
  // last edge. Both also carry the bench cycle of the sample, in which the
  // strobe is asserted and the flag is high.
  always @(negedge tb_dwelltrack.clk_smp) begin
    // Each case of a chain starts its bench cycles at 0 after a reset
    if (tb_dwelltrack.bench_cycle >= 0 && bench_last < 0) begin
      $fdisplay(trace, "case %s", tb_dwelltrack.case_dir);
    end
    bench_last = tb_dwelltrack.bench_cycle;

    if (epoch > 0 && tb_dwelltrack.rst_smp_n === 1'b1) begin
      log_write("a", tb_dwelltrack.dut.u_log_a.cs0, tb_dwelltrack.dut.u_log_a.we0,
                tb_dwelltrack.dut.u_log_a.addr0, tb_dwelltrack.dut.u_log_a.din0);
      log_write("b", tb_dwelltrack.dut.u_log_b.cs0, tb_dwelltrack.dut.u_log_b.we0,
                tb_dwelltrack.dut.u_log_b.addr0, tb_dwelltrack.dut.u_log_b.din0);

      if ($isunknown(tb_dwelltrack.viol_flag)) begin
        $fdisplay(trace, "unknown viol_flag %0d %0d", epoch, cycle);
      end else if (tb_dwelltrack.viol_flag && !flag_last) begin
        $fdisplay(trace, "rise %0d %0d %0d", epoch, cycle, tb_dwelltrack.bench_cycle);
      end
      flag_last = tb_dwelltrack.viol_flag === 1'b1;
    end
  end

  task automatic log_write(input string bank, input logic select, input logic enable,
                           input logic [8:0] address, input logic [31:0] data);
    if ($isunknown({select, enable})) begin
      $fdisplay(trace, "unknown log_%s %0d %0d", bank, epoch, cycle + 1);
    end else if (select && enable) begin
      $fdisplay(trace, "write %0d %0d %s %03h %08h %0d", epoch, cycle + 1, bank, address, data,
                tb_dwelltrack.bench_cycle);
    end
  endtask

  // ==========================================================================
  // Record stream
  // ==========================================================================

  // Beats are taken as the bench's record monitor takes them.
  always @(posedge tb_dwelltrack.clk_fab) begin
    if (tb_dwelltrack.armed && tb_dwelltrack.rst_fab_n === 1'b1 && tb_dwelltrack.rec_tvalid === 1'b1
        && tb_dwelltrack.rec_tready === 1'b1) begin
      $fdisplay(trace, "beat %08h %0d", tb_dwelltrack.rec_tdata, tb_dwelltrack.rec_tlast);
    end
  end

  always @(negedge tb_dwelltrack.rst_fab_n) begin
    if (tb_dwelltrack.armed) begin
      $fdisplay(trace, "fab_reset");
    end
  end

  // The bench plan of the log and reset runs follows the case, whose
  // records the model gives
  always @(posedge tb_dwelltrack.form_mode) begin
    $fdisplay(trace, "procedure");
  end

  // ==========================================================================
  // STATUS and DROPS reads
  // ==========================================================================

  // Read data holds while cfg_ack is high, so it is taken mid-cycle on the
  // first clk_cfg cycle with cfg_ack high.
  always @(negedge tb_dwelltrack.clk_cfg) begin
    if (tb_dwelltrack.rst_cfg_n === 1'b1 && tb_dwelltrack.cfg_ack === 1'b1 && ack_last !== 1'b1
        && tb_dwelltrack.cfg_we === 1'b0) begin
      case (tb_dwelltrack.cfg_addr)
        12'h002: $fdisplay(trace, "status %08h", tb_dwelltrack.cfg_rdata);
        12'h003: $fdisplay(trace, "drops %08h", tb_dwelltrack.cfg_rdata);
        default: ;
      endcase
    end
    ack_last = tb_dwelltrack.cfg_ack;
  end

endmodule
