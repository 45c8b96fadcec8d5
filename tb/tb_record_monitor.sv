// ============================================================================
// tb_record_monitor.sv    record stream protocol checks and collection
// ============================================================================

`timescale 1ns/1ps

module tb_record_monitor (
  input  logic         clk_fab,
  input  logic         rst_fab_n,
  input  logic         armed,
  input  logic [31:0]  rec_tdata,
  input  logic         rec_tvalid,
  input  logic         rec_tlast,
  input  logic         rec_tready,
  output logic [127:0] record_words,
  output int           record_count,
  output logic [127:0] cut_words,
  output int           cut_count,
  output int           fault,
  output logic [31:0]  fault_data
);

  // Fault codes
  localparam int TVALID_UNKNOWN  = 1;
  localparam int TVALID_DROPPED  = 2;
  localparam int BEAT_CHANGED    = 3;
  localparam int TLAST_UNKNOWN   = 4;
  localparam int TLAST_MISPLACED = 5;
  localparam int RESET_SLOW      = 6;
  localparam int VALID_IN_RESET  = 7;

  logic [127:0] words;
  int           beat;
  logic         stalled;
  logic [31:0]  held_data;
  logic         held_last;

  initial begin
    words        = '0;
    beat         = 0;
    stalled      = 1'b0;
    held_data    = '0;
    held_last    = 1'b0;
    record_words = '0;
    record_count = 0;
    cut_words    = '0;
    cut_count    = 0;
    fault        = 0;
    fault_data   = '0;
  end

  task automatic report(input int code, input logic [31:0] data);
    if (fault == 0) begin
      fault_data = data;
      fault      = code;
    end
  endtask

  // ==========================================================================
  // Reset of the stream
  // ==========================================================================

  // The receiver shares rst_fab_n, so a partial record is kept only for the
  // duplicate check and then discarded.
  always @(negedge rst_fab_n) begin
    if (armed && (beat != 0 || stalled || rec_tvalid === 1'b1)) begin
      cut_words = words;
      if (rec_tvalid === 1'b1 && beat < 4) begin
        cut_words[127 - 32*beat -: 32] = rec_tdata;
      end
      cut_count = cut_count + 1;
    end
    beat    = 0;
    stalled = 1'b0;
    words   = '0;
    #0.1;
    if (armed && (rec_tvalid !== 1'b0 || rec_tlast !== 1'b0)) begin
      report(RESET_SLOW, 32'd0);
    end
  end

  // ==========================================================================
  // Beats
  // ==========================================================================

  // Checked just after the edge, so a reset that meets the edge has acted
  always @(negedge clk_fab) begin
    #0.05;
    if (armed && rst_fab_n !== 1'b1 && rec_tvalid !== 1'b0) begin
      report(VALID_IN_RESET, 32'd0);
    end
  end

  always @(posedge clk_fab) begin
    if (armed && rst_fab_n === 1'b1) begin
      if ($isunknown(rec_tvalid)) begin
        report(TVALID_UNKNOWN, 32'd0);
      end else if (stalled && !rec_tvalid) begin
        report(TVALID_DROPPED, held_data);
      end else if (stalled && (rec_tdata !== held_data || rec_tlast !== held_last)) begin
        report(BEAT_CHANGED, held_data);
      end else if (rec_tvalid && $isunknown(rec_tlast)) begin
        report(TLAST_UNKNOWN, 32'd0);
      end

      if (rec_tvalid === 1'b1 && rec_tready === 1'b1) begin
        if (rec_tlast !== (beat == 3)) begin
          report(TLAST_MISPLACED, beat);
        end
        words[127 - 32*beat -: 32] = rec_tdata;
        if (beat == 3) begin
          record_words = words;
          record_count = record_count + 1;
          words        = '0;
          beat         = 0;
        end else begin
          beat = beat + 1;
        end
      end

      stalled   = (rec_tvalid === 1'b1) && (rec_tready !== 1'b1);
      held_data = rec_tdata;
      held_last = rec_tlast;
    end
  end

endmodule
