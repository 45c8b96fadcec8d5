// ============================================================================
// dwelltrack_pkg.sv    shared sizes and pipeline latencies
// ============================================================================

package dwelltrack_pkg;

  // Correlator length in symbols, 24 to 48
  localparam int CORR_LENGTH   = 40;

  // Sequencer lead ahead of a slot's planned start, cycles
  localparam int LEAD_CYCLES   = 96;

  // Pipeline latencies, counted from the cycle c whose beat is captured at
  // the edge that ends it; the value is visible at a register output in
  // cycle c + latency
  localparam int FE_LATENCY    = 3;
  localparam int PEAK_LATENCY  = 9;

  // Widths
  localparam int COUNT_WIDTH   = 24;
  localparam int INDEX_WIDTH   = 26;
  localparam int PRODUCT_WIDTH = 10;
  localparam int POWER_WIDTH   = 12;
  localparam int MAG_WIDTH     = 30;
  localparam int ENERGY_WIDTH  = 20;

  // Exact widths for products of -254 to 256 and sample powers up to 2048
  localparam int CORR_SUM_WIDTH      = $clog2(256 * CORR_LENGTH + 1) + 1;
  localparam int CORR_MAG_WIDTH      = 2 * CORR_SUM_WIDTH - 1;
  localparam int HEADER_ENERGY_WIDTH = $clog2(4096 * CORR_LENGTH + 1);
  localparam int TOTAL_WIDTH         = 32;

  // Plan depth. The slot number and the frame count share bits 14:0 of
  // record word 0, and the 1,024-slot plans add LOOP bit 27.
`ifdef DWELLTRACK_PLAN1024
  localparam int SLOT_WIDTH  = 10;
  localparam int LOOP_WIDTH  = 28;
`else
  localparam int SLOT_WIDTH  = 9;
  localparam int LOOP_WIDTH  = 27;
`endif
  localparam int FRAME_WIDTH = 15 - SLOT_WIDTH;

  // A payload total is ready in cycle (payload end >> 2) + PAYLOAD_LATENCY,
  // two cycles later for a span under 20 samples. Four dwells can wait for
  // their payload ends at once.
  localparam int PAYLOAD_LATENCY     = 6;
  localparam int PAYLOAD_SLOTS       = 4;

endpackage
