// ============================================================================
// dwelltrack.sv    dwell tracker and illumination verifier top level
// ============================================================================

module dwelltrack
  import dwelltrack_pkg::*;
(
  // Clocks and resets
  input  logic        clk_smp,
  input  logic        clk_fab,
  input  logic        clk_cfg,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_smp_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        rst_fab_n,
  input  logic        rst_cfg_n,

  // Samples
  input  logic [63:0] smp_tdata,
  input  logic        smp_tvalid,
  input  logic        smp_frame_sync,

  // Records
  output logic [31:0] rec_tdata,
  output logic        rec_tvalid,
  output logic        rec_tlast,
  input  logic        rec_tready,

  // Register port
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        viol_flag,

  // Scan, stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        test_mode,
  output logic [9:0]  scan_out
);

  assign scan_out = '0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The checks in the clk_smp units read both resets as a plain disable
  /* verilator lint_off SYNCASYNCNET */
  logic rst_smp_n_sync;
  /* verilator lint_on SYNCASYNCNET */
  logic rst_fab_n_sync;
  logic rst_cfg_n_sync;
  logic rst_cfg_in_smp;
  logic rst_fab_in_smp;
  logic rst_smp_in_cfg;
  logic rst_smp_in_fab;
  logic smp_running;
  logic fab_running;
  logic cfg_running;

  reset_control u_reset (
    .clk_smp        (clk_smp),
    .clk_fab        (clk_fab),
    .clk_cfg        (clk_cfg),
    .rst_smp_n      (rst_smp_n),
    .rst_fab_n      (rst_fab_n),
    .rst_cfg_n      (rst_cfg_n),
    .test_mode      (test_mode),
    .rst_smp_n_sync (rst_smp_n_sync),
    .rst_fab_n_sync (rst_fab_n_sync),
    .rst_cfg_n_sync (rst_cfg_n_sync),
    .rst_cfg_in_smp (rst_cfg_in_smp),
    .rst_fab_in_smp (rst_fab_in_smp),
    .rst_smp_in_cfg (rst_smp_in_cfg),
    .rst_smp_in_fab (rst_smp_in_fab),
    .smp_running    (smp_running),
    .fab_running    (fab_running),
    .cfg_running    (cfg_running)
  );

  // ==========================================================================
  // Nets
  // ==========================================================================

  // Gated clocks
  logic        clk_fe;
  logic        clk_corr;
  logic        clk_meter;
  logic        clk_track;
  logic        enable_fe;
  logic        enable_corr;
  logic        enable_meter;
  logic        enable_track;

  // Region requests
  logic        open_hit;
  logic        fe_end_hit;
  logic        fe_hold;
  logic        corr_hold;
  logic        meter_hold;
  logic        meter_clear;
  logic        tracker_busy;
  logic        comparator_busy;
  logic        arbiter_busy;

  // Sequencer
  logic [COUNT_WIDTH-1:0] count;
  logic        tvalid_reg;
  logic        seq_fetch;
  logic [SLOT_WIDTH-1:0] seq_slot;
`ifdef DWELLTRACK_PLAN1024
  logic        long_plan;
`else
  logic        shadow_read;
`endif
  logic [31:0] plan_a_word;
  logic [31:0] plan_b_word;
  logic        slot_take;
  logic [SLOT_WIDTH-1:0] slot_index;
  logic [1:0]  slot_class;
  logic [7:0]  slot_beam;
  logic [15:0] slot_length;
  logic [COUNT_WIDTH-1:0] slot_lead;
  logic [FRAME_WIDTH-1:0] slot_frame;
  logic                   slot_epoch;
  logic        running;
  logic        plan_valid;
  logic        active_bank;
  logic        swap_pending;
  logic        swap_done;
  logic        swap_absorbed;
  logic [15:0] frame_count;
  logic        swap_request;
  logic        viol_clear;
  logic        status_clear;
  logic        viol_set;

  // Windows
  logic [COUNT_WIDTH-1:0] open_target;
  logic [COUNT_WIDTH-1:0] fe_end_target;
`ifdef DWELLTRACK_100
  logic        open_match;
`endif
  logic        arm;
  logic        disarm;
  logic        armed;
  logic        late_open;
  logic        window_dropped;
  logic        region_keep;
  logic        region_set;

  // Datapath
  logic [3:0][PRODUCT_WIDTH-1:0]       diff_i;
  logic [3:0][PRODUCT_WIDTH-1:0]       diff_q;
  logic [3:0][POWER_WIDTH-1:0]         sample_power;
  logic [3:0][HEADER_ENERGY_WIDTH-1:0] lane_energy;
  logic [3:0][TOTAL_WIDTH-1:0]         lane_total;
  logic [63:0]                         pattern;
  logic [INDEX_WIDTH-1:0]              search_first;
  logic [31:0]                         threshold;
  logic                                peak_done;
  logic [INDEX_WIDTH-1:0]              peak_index;
  logic                                peak_detected;
  logic [ENERGY_WIDTH-1:0]             peak_energy;
  logic [TOTAL_WIDTH-1:0]              peak_total;
  logic                                cand_new;
  logic                                cand_start;
  logic [INDEX_WIDTH-1:0]              cand_position;
  logic [15:0]                         payload_length;
  logic [1:0]                          payload_slot;
  logic [PAYLOAD_SLOTS-1:0]            payload_ready;
  logic                                payload_wait;
  logic [TOTAL_WIDTH-1:0]              payload_total;
  logic                                meter_keep;

  // Tracker and comparator
  logic        offset_read;
  logic [7:0]  offset_beam;
  logic        pattern_request;
  logic [7:0]  pattern_beam;
  logic        pattern_grant;
  logic        pattern_low_valid;
  logic        pattern_high_valid;
  logic [7:0]  tolerance;
  logic [2:0]  viol_mask;
  logic        result_valid;
  logic        result_detected;
  logic        result_rebased;
  logic [1:0]  result_class;
  logic [7:0]  result_beam;
  logic [SLOT_WIDTH-1:0] result_slot;
  logic [FRAME_WIDTH-1:0] result_frame;
  logic [7:0]  result_error;
  logic [15:0] result_deviation;
  logic [ENERGY_WIDTH-1:0] result_energy;
  logic [31:0] result_total;
  logic        result_empty;
  logic        power_lock;
  logic        power_read;
  logic        power_write;
  logic [7:0]  power_beam;
  logic [31:0] power_wdata;
  logic [31:0] power_word;
  logic        timing_write;
  logic [7:0]  timing_beam;
  logic [15:0] timing_wdata;
  logic        timing_grant;
  logic [15:0] offset_word;
  logic [31:0] pattern_word;

  // Dwell log
  logic        log_ready;
  logic        log_bank;
  logic [6:0]  log_record;
  logic        record_start;
  logic        record_written;
  logic        record_dropped;
  logic [15:0] drop_count;
  logic        log_a_write;
  logic        log_b_write;
  logic [8:0]  log_addr;
  logic [31:0] log_wdata;
  logic        handover_toggle;
  logic        handover_bank;
  logic [7:0]  handover_count;
  logic        handover_ack_toggle;
  logic        return_toggle;
  logic        log_read_clk;
  logic        log_a_read;
  logic        log_b_read;
  logic [8:0]  log_read_addr;
  logic [31:0] log_a_data;
  logic [31:0] log_b_data;

  // Register port
  logic        req_toggle;
  logic        held_we;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic [31:0] held_wdata_pair;
  logic        req_ack_toggle;
  logic [31:0] held_rdata;
  logic        load_toggle;
  logic [31:0] image_threshold;
  logic [LOOP_WIDTH-1:0] image_loop;
  logic        image_restore;
  logic        image_plan_valid;
  logic        image_active_bank;
  logic        image_swap_pending;
  logic        load_ack_toggle;
  logic        report_toggle;
  logic        report_plan_valid;
  logic        report_active_bank;
  logic        report_swap_pending;
  logic        report_ack_toggle;
  logic        req_pending;
  logic        req_we;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic [31:0] req_wdata_pair;
  logic        req_done;
  logic [31:0] req_rdata;
  logic        load_pending;
  logic [31:0] load_threshold;
  logic [LOOP_WIDTH-1:0] load_loop;
  logic        load_restore;
  logic        load_plan_valid;
  logic        load_active_bank;
  logic        load_swap_pending;
  logic        load_taken;

  // SRAM port 0
  logic        plan_a_cs;
  logic        plan_a_we;
  logic [SLOT_WIDTH-1:0] plan_a_addr;
  logic        plan_b_cs;
  logic        plan_b_we;
  logic [SLOT_WIDTH-1:0] plan_b_addr;
`ifndef DWELLTRACK_PLAN1024
  logic [31:0] plan_a_dout;
  logic [31:0] plan_b_dout;
`endif
  logic [31:0] plan_din;
  logic        pattern_cs;
  logic        pattern_we;
  logic [8:0]  pattern_addr;
  logic [31:0] pattern_din;
  logic [31:0] pattern_dout;
  logic        power_cs;
  logic        power_we;
  logic [7:0]  power_addr;
  logic [31:0] power_din;
  logic [31:0] power_dout;
  logic        timing_cs;
  logic        timing_we;
  logic [3:0]  timing_wmask;
  logic [7:0]  timing_addr;
  logic [31:0] timing_din;
  logic [31:0] timing_dout;

  // Outputs that nothing reads: the magnitude of the peak, port 0 of the
  // dwell logs and port 1 of the other SRAMs
  /* verilator lint_off UNUSEDSIGNAL */
  logic [MAG_WIDTH-1:0] peak_mag;
  logic [31:0] log_a_dout0;
  logic [31:0] log_b_dout0;
`ifndef DWELLTRACK_PLAN1024
  logic [31:0] plan_a_dout1;
  logic [31:0] plan_b_dout1;
`endif
  logic [31:0] pattern_dout1;
  logic [31:0] power_dout1;
  logic [31:0] timing_dout1;
  /* verilator lint_on UNUSEDSIGNAL */

  // ==========================================================================
  // Gate bank and region requests
  // ==========================================================================

  gate_control u_gate_control (
    .clk               (clk_smp),
    .scan_en           (scan_en),
    .rst_n             (rst_smp_n_sync),
    .rst_pin_n         (rst_smp_n),
    .smp_running       (smp_running),
    .smp_tvalid        (smp_tvalid),
    .smp_frame_sync    (smp_frame_sync),
    .tvalid_reg        (tvalid_reg),
    .count             (count),
`ifdef DWELLTRACK_PLAN1024
    .plan_a_word       (plan_a_word),
    .plan_b_word       (plan_b_word),
    .long_plan         (long_plan),
    .fetch             (seq_fetch),
    .fetch_slot        (seq_slot),
`else
    .plan_a_dout       (plan_a_dout),
    .plan_b_dout       (plan_b_dout),
    .shadow_read       (shadow_read),
    .fetch             (seq_fetch),
    .fetch_slot        (seq_slot),
    .plan_a_word       (plan_a_word),
    .plan_b_word       (plan_b_word),
`endif
    .slot_take         (slot_take),
    .slot_index        (slot_index),
    .slot_class        (slot_class),
    .slot_beam         (slot_beam),
    .slot_length       (slot_length),
    .slot_lead         (slot_lead),
    .slot_frame        (slot_frame),
    .slot_epoch        (slot_epoch),
    .swap_request      (swap_request),
    .viol_clear        (viol_clear),
    .status_clear      (status_clear),
    .viol_set          (viol_set),
    .load_taken        (load_taken),
    .load_restore      (load_restore),
    .load_plan_valid   (load_plan_valid),
    .load_active_bank  (load_active_bank),
    .load_swap_pending (load_swap_pending),
    .running           (running),
    .plan_valid        (plan_valid),
    .active_bank       (active_bank),
    .swap_pending      (swap_pending),
    .swap_done         (swap_done),
    .swap_absorbed     (swap_absorbed),
    .frame_count       (frame_count),
    .viol_flag         (viol_flag),
    .open_target       (open_target),
    .fe_end_target     (fe_end_target),
`ifdef DWELLTRACK_100
    .open_match        (open_match),
`endif
    .arm               (arm),
    .disarm            (disarm),
    .armed             (armed),
    .open_hit          (open_hit),
    .fe_end_hit        (fe_end_hit),
    .fe_hold           (fe_hold),
    .corr_hold         (corr_hold),
    .meter_hold        (meter_hold),
    .track_busy        (tracker_busy | comparator_busy | arbiter_busy),
    .req_pending       (req_pending),
    .load_pending      (load_pending),
    .enable_fe         (enable_fe),
    .enable_corr       (enable_corr),
    .enable_meter      (enable_meter),
    .enable_track      (enable_track)
  );

  clock_gate g_fe (
    .clk         (clk_smp),
    .enable      (enable_fe),
    .test_enable (test_mode),
    .gated_clk   (clk_fe)
  );

  clock_gate g_corr (
    .clk         (clk_smp),
    .enable      (enable_corr),
    .test_enable (test_mode),
    .gated_clk   (clk_corr)
  );

  clock_gate g_meter (
    .clk         (clk_smp),
    .enable      (enable_meter),
    .test_enable (test_mode),
    .gated_clk   (clk_meter)
  );

  clock_gate g_track (
    .clk         (clk_smp),
    .enable      (enable_track),
    .test_enable (test_mode),
    .gated_clk   (clk_track)
  );

  // A late window opens on the holds alone, which have stayed set while its
  // context waited, so the late open never reaches the enables
  assign region_set = open_hit | late_open;

  region_hold u_hold_fe (
    .clk   (clk_fe),
    .rst_n (rst_smp_n_sync),
    .set   (region_set),
    .clear (fe_end_hit),
    .keep  (region_keep),
    .hold  (fe_hold)
  );

  region_hold u_hold_corr (
    .clk   (clk_corr),
    .rst_n (rst_smp_n_sync),
    .set   (region_set),
    .clear (peak_done),
    .keep  (region_keep),
    .hold  (corr_hold)
  );

  // The meter stays open while a window is open or a payload end is to come
  assign meter_clear = ~meter_keep & ~payload_wait;

  region_hold u_hold_meter (
    .clk   (clk_meter),
    .rst_n (rst_smp_n_sync),
    .set   (region_set),
    .clear (meter_clear),
    .keep  (region_keep),
    .hold  (meter_hold)
  );

  // ==========================================================================
  // Datapath
  // ==========================================================================

  front_end u_front_end (
    .clk          (clk_fe),
    .scan_en      (scan_en),
    .smp_tdata    (smp_tdata),
    .tvalid_reg   (tvalid_reg),
    .diff_i       (diff_i),
    .diff_q       (diff_q),
    .sample_power (sample_power)
  );

  correlator u_correlator (
    .clk           (clk_corr),
    .scan_en       (scan_en),
    .rst_n         (rst_smp_n_sync),
    .diff_i        (diff_i),
    .diff_q        (diff_q),
    .lane_energy   (lane_energy),
    .lane_total    (lane_total),
    .count         (count),
    .pattern       (pattern),
    .search_first  (search_first),
    .search_open   (meter_keep),
    .threshold     (threshold),
    .peak_done     (peak_done),
    .cand_new      (cand_new),
    .cand_start    (cand_start),
    .cand_position (cand_position),
    .peak_index    (peak_index),
    .peak_mag      (peak_mag),
    .peak_detected (peak_detected),
    .peak_energy   (peak_energy),
    .peak_total    (peak_total)
  );

  power_meter u_meter (
    .clk           (clk_meter),
    .scan_en       (scan_en),
    .rst_n         (rst_smp_n_sync),
    .rst_pin_n     (rst_smp_n),
    .count         (count),
    .search_first  (search_first),
    .sample_power  (sample_power),
    .lane_energy    (lane_energy),
    .lane_total     (lane_total),
    .cand_new       (cand_new),
    .cand_start     (cand_start),
    .cand_position  (cand_position),
    .peak_done      (peak_done),
    .payload_length (payload_length),
    .payload_slot   (payload_slot),
    .payload_ready  (payload_ready),
    .payload_total  (payload_total),
    .payload_wait   (payload_wait)
  );

  // ==========================================================================
  // Tracker, comparator and arbiter
  // ==========================================================================

  tracker u_tracker (
    .clk                (clk_track),
    .scan_en            (scan_en),
    .rst_n              (rst_smp_n_sync),
    .rst_pin_n          (rst_smp_n),
    .count              (count),
    .slot_take          (slot_take),
    .slot_index         (slot_index),
    .slot_class         (slot_class),
    .slot_beam          (slot_beam),
    .slot_length        (slot_length),
    .slot_lead          (slot_lead),
    .slot_frame         (slot_frame),
    .slot_epoch         (slot_epoch),
    .offset_read        (offset_read),
    .offset_beam        (offset_beam),
    .offset_word        (offset_word),
    .pattern_request    (pattern_request),
    .pattern_beam       (pattern_beam),
    .pattern_grant      (pattern_grant),
    .pattern_low_valid  (pattern_low_valid),
    .pattern_high_valid (pattern_high_valid),
    .pattern_word       (pattern_word),
    .pattern            (pattern),
    .peak_done          (peak_done),
    .peak_index         (peak_index),
    .peak_detected      (peak_detected),
    .peak_energy        (peak_energy),
    .peak_total         (peak_total),
    .search_first       (search_first),
    .threshold          (threshold),
    .payload_length     (payload_length),
    .meter_keep         (meter_keep),
    .armed              (armed),
    .fe_hold            (fe_hold),
    .arm                (arm),
    .disarm             (disarm),
    .late_open          (late_open),
    .window_dropped     (window_dropped),
    .region_keep    (region_keep),
    .open_target        (open_target),
    .fe_end_target      (fe_end_target),
`ifdef DWELLTRACK_100
    .open_match         (open_match),
`endif
    .load_pending       (load_pending),
    .load_threshold     (load_threshold),
    .load_loop          (load_loop),
    .load_taken         (load_taken),
    .tolerance          (tolerance),
    .viol_mask          (viol_mask),
`ifdef DWELLTRACK_PLAN1024
    .long_plan          (long_plan),
`endif
    .result_valid       (result_valid),
    .result_detected    (result_detected),
    .result_rebased     (result_rebased),
    .result_class       (result_class),
    .result_beam        (result_beam),
    .result_slot        (result_slot),
    .result_frame       (result_frame),
    .result_error       (result_error),
    .result_deviation   (result_deviation),
    .result_energy      (result_energy),
    .result_total       (result_total),
    .result_empty       (result_empty),
    .busy               (tracker_busy)
  );

  comparator u_comparator (
    .clk              (clk_track),
    .scan_en          (scan_en),
    .rst_n            (rst_smp_n_sync),
    .rst_pin_n        (rst_smp_n),
    .result_valid     (result_valid),
    .result_detected  (result_detected),
    .result_rebased   (result_rebased),
    .result_class     (result_class),
    .result_beam      (result_beam),
    .result_slot      (result_slot),
    .result_frame     (result_frame),
    .result_error     (result_error),
    .result_deviation (result_deviation),
    .result_energy    (result_energy),
    .result_total     (result_total),
    .result_empty     (result_empty),
    .tolerance        (tolerance),
    .viol_mask        (viol_mask),
    .payload_ready    (payload_ready),
    .payload_total    (payload_total),
    .payload_slot     (payload_slot),
    .power_lock       (power_lock),
    .power_read       (power_read),
    .power_write      (power_write),
    .power_beam       (power_beam),
    .power_wdata      (power_wdata),
    .power_word       (power_word),
    .timing_write     (timing_write),
    .timing_beam      (timing_beam),
    .timing_wdata     (timing_wdata),
    .timing_grant     (timing_grant),
    .log_ready        (log_ready),
    .log_bank         (log_bank),
    .log_record       (log_record),
    .record_start     (record_start),
    .record_written   (record_written),
    .record_dropped   (record_dropped),
    .log_a_write      (log_a_write),
    .log_b_write      (log_b_write),
    .log_addr         (log_addr),
    .log_wdata        (log_wdata),
    .viol_set         (viol_set),
    .busy             (comparator_busy)
  );

  sram_arbiter u_arbiter (
    .clk                (clk_track),
    .scan_en            (scan_en),
    .rst_n              (rst_smp_n_sync),
    .rst_pin_n          (rst_smp_n),
    .req_pending        (req_pending),
    .req_we             (req_we),
    .req_addr           (req_addr),
    .req_wdata          (req_wdata),
    .req_wdata_pair     (req_wdata_pair),
    .req_done           (req_done),
    .req_rdata          (req_rdata),
    .running            (running),
    .plan_valid         (plan_valid),
    .active_bank        (active_bank),
    .swap_pending       (swap_pending),
    .swap_done          (swap_done),
    .swap_absorbed      (swap_absorbed),
    .viol_flag          (viol_flag),
    .frame_count        (frame_count),
    .drop_count         (drop_count),
    .swap_request       (swap_request),
    .viol_clear         (viol_clear),
    .status_clear       (status_clear),
    .seq_fetch          (seq_fetch),
    .seq_slot           (seq_slot),
    .plan_a_word        (plan_a_word),
    .plan_b_word        (plan_b_word),
`ifndef DWELLTRACK_PLAN1024
    .shadow_read        (shadow_read),
`endif
    .plan_a_cs          (plan_a_cs),
    .plan_a_we          (plan_a_we),
    .plan_a_addr        (plan_a_addr),
    .plan_b_cs          (plan_b_cs),
    .plan_b_we          (plan_b_we),
    .plan_b_addr        (plan_b_addr),
    .plan_din           (plan_din),
    .pattern_request    (pattern_request),
    .pattern_beam       (pattern_beam),
    .pattern_grant      (pattern_grant),
    .pattern_low_valid  (pattern_low_valid),
    .pattern_high_valid (pattern_high_valid),
    .pattern_word       (pattern_word),
    .pattern_cs         (pattern_cs),
    .pattern_we         (pattern_we),
    .pattern_addr       (pattern_addr),
    .pattern_din        (pattern_din),
    .pattern_dout       (pattern_dout),
    .power_lock         (power_lock),
    .power_read         (power_read),
    .power_write        (power_write),
    .power_beam         (power_beam),
    .power_wdata        (power_wdata),
    .power_word         (power_word),
    .power_cs           (power_cs),
    .power_we           (power_we),
    .power_addr         (power_addr),
    .power_din          (power_din),
    .power_dout         (power_dout),
    .offset_read        (offset_read),
    .offset_beam        (offset_beam),
    .timing_write       (timing_write),
    .timing_beam        (timing_beam),
    .timing_wdata       (timing_wdata),
    .timing_grant       (timing_grant),
    .offset_word        (offset_word),
    .timing_cs          (timing_cs),
    .timing_we          (timing_we),
    .timing_wmask       (timing_wmask),
    .timing_addr        (timing_addr),
    .timing_din         (timing_din),
    .timing_dout        (timing_dout),
    .busy               (arbiter_busy)
  );

  // ==========================================================================
  // Register port and crossings
  // ==========================================================================

  register_port u_register_port (
    .clk_cfg             (clk_cfg),
    .rst_n               (rst_cfg_n_sync),
    .rst_smp_in_cfg      (rst_smp_in_cfg),
    .running             (cfg_running),
    .test_mode           (test_mode),
    .cfg_req             (cfg_req),
    .cfg_we              (cfg_we),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_ack             (cfg_ack),
    .cfg_rdata           (cfg_rdata),
    .req_toggle          (req_toggle),
    .held_we             (held_we),
    .held_addr           (held_addr),
    .held_wdata          (held_wdata),
    .held_wdata_pair     (held_wdata_pair),
    .req_ack_toggle      (req_ack_toggle),
    .held_rdata          (held_rdata),
    .load_toggle         (load_toggle),
    .image_threshold     (image_threshold),
    .image_loop          (image_loop),
    .image_restore       (image_restore),
    .image_plan_valid    (image_plan_valid),
    .image_active_bank   (image_active_bank),
    .image_swap_pending  (image_swap_pending),
    .load_ack_toggle     (load_ack_toggle),
    .report_toggle       (report_toggle),
    .report_plan_valid   (report_plan_valid),
    .report_active_bank  (report_active_bank),
    .report_swap_pending (report_swap_pending),
    .report_ack_toggle   (report_ack_toggle)
  );

  cfg_bridge_smp u_cfg_bridge (
    .clk_smp             (clk_smp),
    .scan_en             (scan_en),
    .clk_track           (clk_track),
    .rst_n               (rst_smp_n_sync),
    .rst_cfg_in_smp      (rst_cfg_in_smp),
    .req_toggle          (req_toggle),
    .held_we             (held_we),
    .held_addr           (held_addr),
    .held_wdata          (held_wdata),
    .held_wdata_pair     (held_wdata_pair),
    .req_ack_toggle      (req_ack_toggle),
    .held_rdata          (held_rdata),
    .load_toggle         (load_toggle),
    .image_threshold     (image_threshold),
    .image_loop          (image_loop),
    .image_restore       (image_restore),
    .image_plan_valid    (image_plan_valid),
    .image_active_bank   (image_active_bank),
    .image_swap_pending  (image_swap_pending),
    .load_ack_toggle     (load_ack_toggle),
    .report_toggle       (report_toggle),
    .report_plan_valid   (report_plan_valid),
    .report_active_bank  (report_active_bank),
    .report_swap_pending (report_swap_pending),
    .report_ack_toggle   (report_ack_toggle),
    .req_pending         (req_pending),
    .req_we              (req_we),
    .req_addr            (req_addr),
    .req_wdata           (req_wdata),
    .req_wdata_pair      (req_wdata_pair),
    .req_done            (req_done),
    .req_rdata           (req_rdata),
    .load_pending        (load_pending),
    .load_threshold      (load_threshold),
    .load_loop           (load_loop),
    .load_restore        (load_restore),
    .load_plan_valid     (load_plan_valid),
    .load_active_bank    (load_active_bank),
    .load_swap_pending   (load_swap_pending),
    .load_taken          (load_taken),
    .plan_valid          (plan_valid),
    .active_bank         (active_bank),
    .swap_pending        (swap_pending)
  );

  // ==========================================================================
  // Dwell log and record stream
  // ==========================================================================

  log_control u_log_control (
    .clk_smp             (clk_smp),
    .scan_en             (scan_en),
    .rst_n               (rst_smp_n_sync),
    .rst_fab_in_smp      (rst_fab_in_smp),
    .log_ready           (log_ready),
    .log_bank            (log_bank),
    .log_record          (log_record),
    .record_start        (record_start),
    .record_written      (record_written),
    .record_dropped      (record_dropped),
    .window_dropped      (window_dropped),
    .drop_count          (drop_count),
    .handover_toggle     (handover_toggle),
    .handover_bank       (handover_bank),
    .handover_count      (handover_count),
    .handover_ack_toggle (handover_ack_toggle),
    .return_toggle       (return_toggle)
  );

  record_stream u_record_stream (
    .clk_fab             (clk_fab),
    .rst_n               (rst_fab_n_sync),
    .rst_smp_in_fab      (rst_smp_in_fab),
    .running             (fab_running),
    .test_mode           (test_mode),
    .handover_toggle     (handover_toggle),
    .handover_bank       (handover_bank),
    .handover_count      (handover_count),
    .handover_ack_toggle (handover_ack_toggle),
    .return_toggle       (return_toggle),
    .log_read_clk        (log_read_clk),
    .log_a_read          (log_a_read),
    .log_b_read          (log_b_read),
    .log_read_addr       (log_read_addr),
    .log_a_data          (log_a_data),
    .log_b_data          (log_b_data),
    .rec_tdata           (rec_tdata),
    .rec_tvalid          (rec_tvalid),
    .rec_tlast           (rec_tlast),
    .rec_tready          (rec_tready)
  );

  // ==========================================================================
  // SRAMs
  // ==========================================================================

  // Active and shadow plans, on the free-running clock
`ifdef DWELLTRACK_PLAN1024
  sram_1024x32 u_plan_a (
    .clk     (clk_smp),
    .scan_en (scan_en),
    .rst_n   (rst_smp_n_sync),
    .cs      (plan_a_cs),
    .we      (plan_a_we),
    .addr    (plan_a_addr),
    .din     (plan_din),
    .word    (plan_a_word)
  );

  sram_1024x32 u_plan_b (
    .clk     (clk_smp),
    .scan_en (scan_en),
    .rst_n   (rst_smp_n_sync),
    .cs      (plan_b_cs),
    .we      (plan_b_we),
    .addr    (plan_b_addr),
    .din     (plan_din),
    .word    (plan_b_word)
  );
`else
  sram_512x32 u_plan_a (
    .scan_en   (scan_en),
    .clk0   (clk_smp),
    .cs0    (plan_a_cs),
    .we0    (plan_a_we),
    .wmask0 (4'hf),
    .addr0  (plan_a_addr),
    .din0   (plan_din),
    .dout0  (plan_a_dout),
    .clk1   (1'b0),
    .cs1    (1'b0),
    .addr1  (9'd0),
    .dout1  (plan_a_dout1)
  );

  sram_512x32 u_plan_b (
    .scan_en   (scan_en),
    .clk0   (clk_smp),
    .cs0    (plan_b_cs),
    .we0    (plan_b_we),
    .wmask0 (4'hf),
    .addr0  (plan_b_addr),
    .din0   (plan_din),
    .dout0  (plan_b_dout),
    .clk1   (1'b0),
    .cs1    (1'b0),
    .addr1  (9'd0),
    .dout1  (plan_b_dout1)
  );
`endif

  sram_512x32 u_pattern (
    .scan_en   (scan_en),
    .clk0   (clk_track),
    .cs0    (pattern_cs),
    .we0    (pattern_we),
    .wmask0 (4'hf),
    .addr0  (pattern_addr),
    .din0   (pattern_din),
    .dout0  (pattern_dout),
    .clk1   (1'b0),
    .cs1    (1'b0),
    .addr1  (9'd0),
    .dout1  (pattern_dout1)
  );

  sram_256x32 u_stat_power (
    .scan_en   (scan_en),
    .clk0   (clk_track),
    .cs0    (power_cs),
    .we0    (power_we),
    .wmask0 (4'hf),
    .addr0  (power_addr),
    .din0   (power_din),
    .dout0  (power_dout),
    .clk1   (1'b0),
    .cs1    (1'b0),
    .addr1  (8'd0),
    .dout1  (power_dout1)
  );

  sram_256x32 u_stat_timing (
    .scan_en   (scan_en),
    .clk0   (clk_track),
    .cs0    (timing_cs),
    .we0    (timing_we),
    .wmask0 (timing_wmask),
    .addr0  (timing_addr),
    .din0   (timing_din),
    .dout0  (timing_dout),
    .clk1   (1'b0),
    .cs1    (1'b0),
    .addr1  (8'd0),
    .dout1  (timing_dout1)
  );

  // Dwell logs: written on port 0, read on port 1 by the record stream
  sram_512x32 #(
    .READ_PORT (1'b1)
  ) u_log_a (
    .scan_en   (scan_en),
    .clk0   (clk_track),
    .cs0    (log_a_write),
    .we0    (log_a_write),
    .wmask0 (4'hf),
    .addr0  (log_addr),
    .din0   (log_wdata),
    .dout0  (log_a_dout0),
    .clk1   (log_read_clk),
    .cs1    (log_a_read),
    .addr1  (log_read_addr),
    .dout1  (log_a_data)
  );

  sram_512x32 #(
    .READ_PORT (1'b1)
  ) u_log_b (
    .scan_en   (scan_en),
    .clk0   (clk_track),
    .cs0    (log_b_write),
    .we0    (log_b_write),
    .wmask0 (4'hf),
    .addr0  (log_addr),
    .din0   (log_wdata),
    .dout0  (log_b_dout0),
    .clk1   (log_read_clk),
    .cs1    (log_b_read),
    .addr1  (log_read_addr),
    .dout1  (log_b_data)
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // The checks are off while the reset pin or its synchronized copy is low.

  // A late window opens only on the three holds
  assert property (@(posedge clk_smp) disable iff (!rst_smp_n_sync || !rst_smp_n)
    late_open |-> fe_hold && corr_hold && meter_hold);

endmodule
