// ============================================================================
// tb_dwelltrack.sv    self-checking testbench of the dwell tracker
// ============================================================================

`timescale 1ns/1ps

module tb_dwelltrack;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================

  localparam int BEAT_DEPTH      = 1 << 20;
  localparam int OP_DEPTH        = 1 << 13;
  localparam int RECORD_DEPTH    = 1 << 16;
  localparam int CFG_TIMEOUT     = 40000;       // clk_cfg cycles per access
  localparam int CASE_MARGIN     = 200000;      // clk_smp cycles past the last op
  localparam int RESET_BUDGET    = 1000000;      // clk_smp cycles of a bench plan procedure
  localparam int RECENT_DEPTH    = 64;
  localparam int DWELL_DEPTH     = 1 << 12;

  // Inputs driven from tasks change this long after the clock edge, so the
  // block never samples them in the edge's own time step.
  localparam real DRIVE_DELAY    = 1.0;

  localparam logic [67:0]  BEAT_END   = {4'hf, 64'd0};
  localparam logic [127:0] RECORD_END = '1;
  localparam logic [95:0]  DWELL_END  = '1;

  // Register map
  localparam logic [11:0] ADDR_ID      = 12'h000;
  localparam logic [11:0] ADDR_CTRL    = 12'h001;
  localparam logic [11:0] ADDR_STATUS  = 12'h002;
  localparam logic [11:0] ADDR_DROPS   = 12'h003;
  localparam logic [11:0] ADDR_THRESH  = 12'h004;
  localparam logic [11:0] ADDR_LOOP    = 12'h005;
  localparam logic [11:0] ADDR_PLAN    = 12'h200;
  localparam logic [11:0] ADDR_PATTERN = 12'h400;
  localparam logic [11:0] ADDR_POWER   = 12'h600;
  localparam logic [11:0] ADDR_TIMING  = 12'h700;
  localparam logic [11:0] ADDR_PLAN_HIGH = 12'h800;
  localparam logic [11:0] ADDR_PLAN_END  = 12'hA00;

  localparam logic [31:0] ID_VALUE     = 32'h4457_0101;
  localparam logic [31:0] ID_PLAN1024  = 32'h4457_0201;

  // Runs of the 1,024-slot derivative read their cases from this folder
  localparam string PLAN1024_FOLDER = "plan1024/";
  localparam logic [31:0] THRESH_RESET = 32'h0040_0000;
  localparam logic [31:0] LOOP_RESET   = 32'h0008_0441;

  // Operations of ops.hex
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ  = 8'h02;
  localparam logic [7:0] OP_POLL  = 8'h03;
  localparam logic [7:0] OP_RESET = 8'h04;
  localparam logic [7:0] OP_READY = 8'h05;
  localparam logic [7:0] OP_MARK  = 8'h06;
  localparam logic [7:0] OP_DRAIN = 8'h07;
  localparam logic [7:0] OP_DROPS = 8'h08;
  localparam logic [7:0] OP_FLAG  = 8'h09;
  localparam logic [7:0] OP_END   = 8'hff;

  // Reset masks
  localparam logic [2:0] RESET_SMP = 3'b001;
  localparam logic [2:0] RESET_FAB = 3'b010;
  localparam logic [2:0] RESET_CFG = 3'b100;
  localparam logic [2:0] RESET_ALL = 3'b111;

  // Modes of the FLAG operation
  localparam int FLAG_CHECK = 0;
  localparam int FLAG_WATCH = 1;
  localparam int FLAG_SWEEP = 2;
  localparam int FLAG_AGREE = 3;
  localparam int TRIAL_DEPTH = 256;

  // Bench plan: four slots of 128 cycles, slots 1 and 3 monitored
  localparam int BENCH_SLOT_LENGTH = 128;
  localparam int BENCH_FRAME       = 4 * BENCH_SLOT_LENGTH;

  // Regional gates, and the cycles that each may stay open past its reason
  localparam int GATE_FE       = 0;
  localparam int GATE_CORR     = 1;
  localparam int GATE_METER    = 2;
  localparam int GATE_TRACK    = 3;
  localparam int LEAD_CYCLES   = 96;
  localparam int CORR_LENGTH   = 40;
  localparam int PIPE_TAIL     = 16;
  localparam int RECORD_TAIL   = 64;
  localparam int REQUEST_TAIL  = 16;
  localparam int RESET_TAIL    = 8;
  localparam int RESTORE_TAIL  = 64;
  localparam int HANDOVER_TAIL = 32;

  // ==========================================================================
  // Ports of the block
  // ==========================================================================

  logic        clk_smp;
  logic        clk_fab;
  logic        clk_cfg;
  logic        rst_smp_n;
  logic        rst_fab_n;
  logic        rst_cfg_n;
  logic [63:0] smp_tdata;
  logic        smp_tvalid;
  logic        smp_frame_sync;
  logic [31:0] rec_tdata;
  logic        rec_tvalid;
  logic        rec_tlast;
  logic        rec_tready;
  logic        cfg_req;
  logic        cfg_we;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        viol_flag;
  logic [9:0]  scan_out;

  dwelltrack dut (
    .clk_smp        (clk_smp),
    .clk_fab        (clk_fab),
    .clk_cfg        (clk_cfg),
    .rst_smp_n      (rst_smp_n),
    .rst_fab_n      (rst_fab_n),
    .rst_cfg_n      (rst_cfg_n),
    .smp_tdata      (smp_tdata),
    .smp_tvalid     (smp_tvalid),
    .smp_frame_sync (smp_frame_sync),
    .rec_tdata      (rec_tdata),
    .rec_tvalid     (rec_tvalid),
    .rec_tlast      (rec_tlast),
    .rec_tready     (rec_tready),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .viol_flag      (viol_flag),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (10'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string   test_name;
  string   case_dir;
  bit      case_present;
  bit      reset_run;
  bit      plan_run;
  string   run_names [$];
  string   run_base;
  int      plan_slots;
  int      chain_cycles;
  real     smp_period;
  bit      armed       = 1'b0;
  bit      done        = 1'b0;
  int      bench_cycle = -1;
  realtime cycle_time;
  event    cycle_event;
  logic [31:0] bench_random;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = (state == 0) ? 32'h1234_5678 : state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic [31:0] random_word();
    bench_random = next_random(bench_random);
    return bench_random;
  endfunction

  // Timing statistic with the offset kept at 0, so the prediction stays on
  // the plan
  function automatic logic [31:0] random_deviation();
    logic [31:0] word;
    word = random_word();
    return {word[31:16], 16'h0000};
  endfunction

  task automatic fail(input string reason);
    if (!done) begin
      done = 1'b1;
      $display("BENCH FAIL %s (t=%0.1f ns, cycle %0d)", reason, $realtime, bench_cycle);
      $finish(0);
    end
  endtask

  task automatic note(input string text);
    $display("[%0.1f ns, cycle %0d] %s", $realtime, bench_cycle, text);
  endtask

  // ==========================================================================
  // Levels
  // ==========================================================================

  function automatic bit derivative_run(input string name);
    return name.len() > PLAN1024_FOLDER.len()
           && name.substr(0, PLAN1024_FOLDER.len() - 1) == PLAN1024_FOLDER;
  endfunction

  function automatic string base_name(input string name);
    for (int i = name.len() - 1; i >= 0; i--) begin
      if (name[i] == "/") begin
        return name.substr(i + 1, name.len() - 1);
      end
    end
    return name;
  endfunction

  function automatic logic [31:0] id_value();
    return (plan_slots == 1024) ? ID_PLAN1024 : ID_VALUE;
  endfunction

  // Word 0 of a record carries the slot in bits 14:6 and the frame count
  // modulo 64 on the 512-slot levels, and the slot in bits 14:5 and the
  // frame count modulo 32 on the derivative.
  function automatic logic [9:0] record_slot(input logic [31:0] word0);
    return (plan_slots == 1024) ? word0[14:5] : {1'b0, word0[14:6]};
  endfunction

  function automatic logic [5:0] record_frame(input logic [31:0] word0);
    return (plan_slots == 1024) ? {1'b0, word0[4:0]} : word0[5:0];
  endfunction

  // With the samples of every frame the same, the bench plan's records come
  // back whole once the frame count wraps, after 64 records on the
  // derivative, so a record is looked for among the last 32 there.
  function automatic int recent_window();
    return (plan_slots == 1024) ? RECENT_DEPTH / 2 : RECENT_DEPTH;
  endfunction

  function automatic logic [5:0] frame_after(input logic [5:0] frame);
    return (plan_slots == 1024) ? {1'b0, frame[4:0] + 5'd1} : frame + 6'd1;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Phases are chosen so that no two clocks ever share an edge at the
  // nominal periods.
  initial begin
    smp_period = 12.5;
    void'($value$plusargs("period_ns=%f", smp_period));
    clk_smp = 1'b0;
    #2.0;
    forever begin
      clk_smp = 1'b1;
      #(smp_period / 2.0);
      clk_smp = 1'b0;
      #(smp_period / 2.0);
    end
  end

  initial begin
    clk_fab = 1'b0;
    #7.3;
    forever begin
      clk_fab = 1'b1;
      #8.0;
      clk_fab = 1'b0;
      #8.0;
    end
  end

  initial begin
    clk_cfg = 1'b0;
    #21.9;
    forever begin
      clk_cfg = 1'b1;
      #25.0;
      clk_cfg = 1'b0;
      #25.0;
    end
  end

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [67:0]  beats   [0:BEAT_DEPTH-1];
  logic [159:0] ops     [0:OP_DEPTH-1];
  logic [127:0] records [0:RECORD_DEPTH-1];
  logic [95:0]  dwells  [0:DWELL_DEPTH-1];
  int           beat_total;
  int           record_total;
  bit           drop_mode;
  bit           beam_used [0:255];

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle != 0) begin
      $fclose(handle);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic load_case();
    for (int i = 0; i < BEAT_DEPTH; i++) begin
      beats[i] = BEAT_END;
    end
    for (int i = 0; i < OP_DEPTH; i++) begin
      ops[i] = '0;
    end
    for (int i = 0; i < RECORD_DEPTH; i++) begin
      records[i] = RECORD_END;
    end
    for (int i = 0; i < DWELL_DEPTH; i++) begin
      dwells[i] = DWELL_END;
    end
    for (int i = 0; i < 256; i++) begin
      beam_used[i] = 1'b0;
    end
    beat_total   = 0;
    record_total = 0;
    drop_mode    = 1'b0;

    case_present = file_exists({case_dir, "/ops.hex"});
    if (!case_present) begin
      return;
    end
    if (!file_exists({case_dir, "/beats.hex"})) begin
      fail({"missing ", case_dir, "/beats.hex"});
    end
    $readmemh({case_dir, "/ops.hex"}, ops);
    $readmemh({case_dir, "/beats.hex"}, beats);
    if (file_exists({case_dir, "/records.hex"})) begin
      $readmemh({case_dir, "/records.hex"}, records);
    end
    if (!file_exists({case_dir, "/dwells.hex"})) begin
      fail({"missing ", case_dir, "/dwells.hex"});
    end
    $readmemh({case_dir, "/dwells.hex"}, dwells);
    for (int i = 0; i < DWELL_DEPTH && dwells[i] !== DWELL_END; i++) begin
      add_window(int'(dwells[i][95:64]), int'(dwells[i][63:32]), int'(dwells[i][31:0]));
    end

    while (beat_total < BEAT_DEPTH && beats[beat_total] !== BEAT_END) begin
      beat_total++;
    end
    while (record_total < RECORD_DEPTH && records[record_total] !== RECORD_END) begin
      record_total++;
    end

    // Drop mode holds for the whole run, so it is taken from the DRAIN ops
    // before the first record arrives.
    for (int i = 0; i < OP_DEPTH && ops[i][127:120] != 8'h00; i++) begin
      if (ops[i][127:120] == OP_DRAIN && ops[i][96]) begin
        drop_mode = 1'b1;
      end
      if (ops[i][127:120] == OP_WRITE && ops[i][107:105] == 3'b001) begin
        beam_used[ops[i][91:84]] = 1'b1;
      end
    end
    note($sformatf("case %s: %0d beats, %0d records", case_dir, beat_total, record_total));
    if (drop_mode) begin
      note("drops allowed");
    end
  endtask

  // ==========================================================================
  // Sample stream
  // ==========================================================================

  bit          all_released = 1'b0;
  int          release_edges;
  bit          use_generator;
  int          generator_next_sync;
  logic [31:0] generator_state;
  bit          generator_repeat;
  logic [31:0] generator_seed;

  // With generator_repeat set, every frame from a sync on carries the same
  // samples, so each dwell of the bench plan ends in the same cycle of its
  // frame.
  function automatic logic [67:0] generated_beat(input int cycle);
    logic [63:0] data;
    if (generator_repeat && cycle == generator_next_sync) begin
      generator_state = generator_seed;
    end
    generator_state = next_random(generator_state);
    data[31:0]      = generator_state;
    generator_state = next_random(generator_state);
    data[63:32]     = generator_state;
    return {2'b00, cycle == generator_next_sync, 1'b1, data};
  endfunction

  always @(posedge clk_smp) begin
    logic [67:0] beat;
    if (!all_released) begin
      release_edges = 0;
    end else if (bench_cycle < 0) begin
      release_edges++;
      if (release_edges == 65) begin
        bench_cycle = 0;
      end
    end else begin
      bench_cycle++;
    end

    if (bench_cycle >= 0) begin
      if (use_generator) begin
        beat = generated_beat(bench_cycle);
        if (bench_cycle == generator_next_sync) begin
          add_window(bench_cycle + BENCH_SLOT_LENGTH - LEAD_CYCLES,
                     (4 * (bench_cycle + BENCH_SLOT_LENGTH) + 2 * CORR_LENGTH + 63) >> 2,
                     (4 * (bench_cycle + BENCH_SLOT_LENGTH) + 63 + 4 * BENCH_SLOT_LENGTH) >> 2);
          add_window(bench_cycle + 3 * BENCH_SLOT_LENGTH - LEAD_CYCLES,
                     (4 * (bench_cycle + 3 * BENCH_SLOT_LENGTH) + 2 * CORR_LENGTH + 63) >> 2,
                     (4 * (bench_cycle + 3 * BENCH_SLOT_LENGTH) + 63 + 4 * BENCH_SLOT_LENGTH) >> 2);
          generator_next_sync += BENCH_FRAME;
        end
      end else if (bench_cycle < beat_total) begin
        beat = beats[bench_cycle];
      end else begin
        beat = '0;
      end
      smp_frame_sync <= beat[65];
      smp_tvalid     <= beat[64];
      smp_tdata      <= beat[63:0];
      advance_windows();
      cycle_time = $realtime;
      -> cycle_event;
    end
  end

  task automatic wait_cycle(input int cycle);
    while (bench_cycle < cycle) begin
      @(cycle_event);
    end
  endtask

  task automatic wait_cycles(input int count);
    wait_cycle(bench_cycle + count);
  endtask


  // ==========================================================================
  // Regional gates
  // ==========================================================================

  // With tb/gates/tb_gate_check.sv compiled in and +gate_check, every
  // sky130_fd_sc_hd__sdlclkp_4 of the block carries a tb_gate_check, which
  // reports each cycle in which its gate passes a clock edge. That binds
  // into the block, so the sign-off runs leave it out. A regional gate may
  // pass an edge only while clk_smp is in reset, from the take of a
  // monitored slot (its planned start less the lead) to the end of that
  // dwell's window, and g_track also while a register-port request, a
  // configuration load or a log handover needs it. The datapath gates get
  // the 16-cycle reacquisition budget past the window. The tails of g_track
  // are margins of the bench, since no bound is specified for them.

  string gate_names [0:3] = '{"g_fe", "g_corr", "g_meter", "g_track"};
  int    gate_until [0:3];
  int    gate_found [0:3];
  bit    gate_check;
  bit    gate_free;
  bit    track_request;
  int    window_take   [$];
  int    window_search [$];
  int    window_last   [$];

  // The name of the gate comes from the instance path, which has the form
  // dut.g_fe.u_icg in the RTL and dut.\g_fe.u_icg in a flat netlist.
  function automatic int gate_number(input string path);
    string part;
    for (int gate = 0; gate < 4; gate++) begin
      part = {gate_names[gate], "."};
      for (int i = 1; i + part.len() <= path.len(); i++) begin
        if (path.substr(i, i + part.len() - 1) == part
            && (path[i - 1] == "." || path[i - 1] == "\\")) begin
          return gate;
        end
      end
    end
    return -1;
  endfunction

  function automatic bit gate_allowed(input int gate);
    return gate_free || rst_smp_n !== 1'b1 || bench_cycle <= gate_until[gate]
           || (gate == GATE_TRACK && track_request);
  endfunction

  task automatic gate_opened(input int gate);
    if (gate_check && armed && !done && bench_cycle >= 0 && !gate_allowed(gate)) begin
      fail($sformatf("%s open with no dwell, request, load, handover or reset to allow it",
                     gate_names[gate]));
    end
  endtask

  task automatic gate_extend(input int gate, input int last);
    if (last > gate_until[gate]) begin
      gate_until[gate] = last;
    end
  endtask

  task automatic gate_extend_all(input int last);
    for (int gate = 0; gate < 4; gate++) begin
      gate_extend(gate, last);
    end
  endtask

  task automatic add_window(input int take, input int search_last, input int payload_last);
    window_take.push_back(take);
    window_search.push_back(search_last);
    window_last.push_back(payload_last > search_last ? payload_last : search_last);
  endtask

  // A window starts one cycle before its take, so that the compare of the
  // take may already open g_track.
  task automatic advance_windows();
    while (window_take.size() > 0 && window_take[0] - 1 <= bench_cycle) begin
      gate_extend(GATE_CORR, window_search[0] + PIPE_TAIL);
      gate_extend(GATE_FE, window_last[0] + PIPE_TAIL);
      gate_extend(GATE_METER, window_last[0] + PIPE_TAIL);
      gate_extend(GATE_TRACK, window_last[0] + RECORD_TAIL);
      void'(window_take.pop_front());
      void'(window_search.pop_front());
      void'(window_last.pop_front());
    end
  endtask

  // A log handover follows the return of a bank, which comes with the rise
  // of rec_tvalid, and the end of a clk_fab reset.
  logic tvalid_last;

  always @(posedge clk_fab) begin
    if (rec_tvalid === 1'b1 && tvalid_last !== 1'b1) begin
      gate_extend(GATE_TRACK, bench_cycle + HANDOVER_TAIL);
    end
    tvalid_last = rec_tvalid;
  end

  always @(posedge rst_fab_n) begin
    gate_extend(GATE_TRACK, bench_cycle + HANDOVER_TAIL);
  end

  task automatic check_gates_found();
    for (int gate = 0; gate < 4; gate++) begin
      if (gate_found[gate] == 0) begin
        fail({"no gate check bound to ", gate_names[gate]});
      end
    end
  endtask

  // ==========================================================================
  // Record stream ready
  // ==========================================================================

  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;
  localparam int READY_BENCH  = 3;

  int          ready_mode;
  int          ready_percent;
  logic [31:0] ready_state;

  always @(posedge clk_fab) begin
    case (ready_mode)
      READY_HIGH: begin
        rec_tready <= 1'b1;
      end
      READY_RANDOM: begin
        ready_state = next_random(ready_state);
        rec_tready <= (ready_state % 100) < ready_percent;
      end
      READY_LOW: begin
        rec_tready <= 1'b0;
      end
      default: ;
    endcase
  end

  // ==========================================================================
  // Record monitor and scoreboard
  // ==========================================================================

  logic [127:0] record_words;
  int           record_count;
  logic [127:0] cut_words;
  int           cut_count;
  int           stream_fault;
  logic [31:0]  stream_fault_data;

  tb_record_monitor u_monitor (
    .clk_fab           (clk_fab),
    .rst_fab_n         (rst_fab_n),
    .armed             (armed),
    .rec_tdata         (rec_tdata),
    .rec_tvalid        (rec_tvalid),
    .rec_tlast         (rec_tlast),
    .rec_tready        (rec_tready),
    .record_words      (record_words),
    .record_count      (record_count),
    .cut_words         (cut_words),
    .cut_count         (cut_count),
    .fault             (stream_fault),
    .fault_data        (stream_fault_data)
  );

  always @(stream_fault) begin
    case (stream_fault)
      0: ;
      1: fail("record stream: rec_tvalid unknown");
      2: fail($sformatf("record stream: rec_tvalid fell before the transfer of %08h", stream_fault_data));
      3: fail($sformatf("record stream: beat %08h changed while stalled", stream_fault_data));
      4: fail("record stream: rec_tlast unknown while rec_tvalid");
      5: fail($sformatf("record stream: rec_tlast wrong on beat %0d", stream_fault_data));
      6: fail("record stream: rec_tvalid or rec_tlast did not fall at once on rst_fab_n");
      7: fail("record stream: rec_tvalid high while rst_fab_n low");
      default: fail("record stream: unknown fault");
    endcase
  end

  // Checking modes: exact against records.hex, a subsequence of it when
  // drops are allowed, and form only for the bench plan.
  bit           form_mode;
  bit           bench_plan_active;
  int           expected_next;
  int           received;
  int           skipped;
  logic [127:0] recent [0:RECENT_DEPTH-1];
  int           recent_count;
  logic [7:0]   bench_beam;
  int           bench_records;
  realtime      bench_record_time;
  logic [127:0] bench_record_words;
  logic [31:0]  bench_recent [0:7];
  bit           forbid_valid;
  logic [31:0]  forbid_w0;
  int           forbid_from;
  int           bench_gap_until;

  function automatic string record_text(input logic [127:0] words);
    return $sformatf("%08h %08h %08h %08h", words[127:96], words[95:64], words[63:32], words[31:0]);
  endfunction

  task automatic check_bench_record(input logic [127:0] words);
    logic [31:0] w0;
    logic [9:0]  slot;
    logic [1:0]  expected_class;
    w0   = words[127:96];
    slot = record_slot(w0);
    if (w0[22:15] != bench_beam) begin
      if (bench_records > 0) begin
        fail({"record of another beam after the bench plan took over: ", record_text(words)});
      end
      return;
    end
    expected_class = (slot == 10'd3) ? 2'd2 : 2'd0;
    if (slot != 10'd1 && slot != 10'd3) begin
      fail({"bench plan record of an unmonitored slot: ", record_text(words)});
    end
    if (w0[31] || w0[29] || w0[28] || w0[24:23] != 2'd0 || words[95:64] != 32'd0) begin
      fail({"bench plan record shows a detection that THRESH forbids: ", record_text(words)});
    end
    if (w0[26:25] != expected_class || w0[30] != (slot == 10'd3)) begin
      fail({"bench plan record with wrong class or illumination check: ", record_text(words)});
    end
    if (slot == 10'd1 && w0[27]) begin
      fail({"bench plan record re-based on a slot of class 0: ", record_text(words)});
    end
    if (forbid_valid && w0 == forbid_w0
        && (plan_slots != 1024 || bench_records < forbid_from + recent_window())) begin
      fail({"record cut by rst_fab_n was sent again: ", record_text(words)});
    end

    // Slots 1 and 3 alternate, and the frame count steps after slot 3. One
    // break is allowed within four frames of a reset or a plan load, after
    // the records already handed to the reader have left.
    if (bench_records > 0 && (slot == record_slot(bench_record_words[127:96])
        || record_frame(w0) != (slot == 10'd1 ? frame_after(record_frame(bench_record_words[127:96]))
                                              : record_frame(bench_record_words[127:96])))) begin
      if (bench_cycle > bench_gap_until) begin
        fail({"bench plan record missing before ", record_text(words), ", last was ",
              record_text(bench_record_words)});
      end
      bench_gap_until = -1;
    end
    bench_recent[bench_records % 8] = w0;
    bench_records++;
    bench_record_time  = $realtime;
    bench_record_words = words;
  endtask

  function automatic bit bench_record_seen(input logic [9:0] slot, input logic [5:0] frame);
    for (int i = 0; i < 8 && i < bench_records; i++) begin
      if (record_slot(bench_recent[i]) == slot && record_frame(bench_recent[i]) == frame) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(record_count) begin
    logic [127:0] words;
    int           found;
    words = record_words;
    if (armed && !done) begin
      received++;
      if (form_mode) begin
        for (int i = 1; i <= recent_count && i <= recent_window(); i++) begin
          if (recent[(recent_count - i) % RECENT_DEPTH] === words) begin
            fail({"record repeated: ", record_text(words)});
          end
        end
        recent[recent_count % RECENT_DEPTH] = words;
        recent_count++;
        if (bench_plan_active) begin
          check_bench_record(words);
        end
      end else if (drop_mode) begin
        found = -1;
        for (int i = expected_next; i < record_total; i++) begin
          if (records[i] === words) begin
            found = i;
            break;
          end
        end
        if (found < 0) begin
          fail($sformatf("record %0d not among the expected records after %0d: %s",
                         received - 1, expected_next, record_text(words)));
        end
        skipped      += found - expected_next;
        expected_next = found + 1;
      end else begin
        if (expected_next >= record_total) begin
          fail({"unexpected record beyond records.hex: ", record_text(words)});
        end else if (records[expected_next] !== words) begin
          fail($sformatf("record %0d is %s, expected %s", expected_next, record_text(words),
                         record_text(records[expected_next])));
        end
        expected_next++;
      end
    end
  end

  task automatic wait_bench_record(input realtime after, input int timeout, input string what);
    int start;
    start = bench_cycle;
    while (!(bench_records > 0 && bench_record_time > after)) begin
      @(cycle_event);
      if (bench_cycle - start > timeout) begin
        fail({"no record ", what});
      end
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  realtime smp_reset_time;
  realtime smp_release_time;

  task automatic pulse_reset(input logic [2:0] mask, input real length);
    if (mask[1:0] != 2'b00) begin
      bench_gap_until = bench_cycle + 4 * BENCH_FRAME + int'(length / smp_period);
    end
    if (mask[0]) begin
      rst_smp_n = 1'b0;
      smp_reset_time = $realtime;
    end
    if (mask[1]) begin
      rst_fab_n = 1'b0;
    end
    if (mask[2]) begin
      rst_cfg_n = 1'b0;
    end
    #(length);
    if (mask[0]) begin
      rst_smp_n = 1'b1;
      smp_release_time = $realtime;
      gate_extend_all(bench_cycle + RESET_TAIL);
      gate_extend(GATE_TRACK, bench_cycle + RESTORE_TAIL);
    end
    if (mask[1]) begin
      rst_fab_n = 1'b1;
    end
    if (mask[2]) begin
      rst_cfg_n = 1'b1;
    end
  endtask

  // The outputs of a domain fall at once, not at its next clock edge.
  always @(negedge rst_smp_n) begin
    if (armed) begin
      #0.1;
      if (viol_flag !== 1'b0) begin
        fail("viol_flag did not clear at once on rst_smp_n");
      end
    end
  end

  always @(negedge rst_cfg_n) begin
    if (armed) begin
      #0.1;
      if (cfg_ack !== 1'b0) begin
        fail("cfg_ack did not fall at once on rst_cfg_n");
      end
    end
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================

  always @(negedge clk_smp) begin
    if (armed && $isunknown(viol_flag)) begin
      fail("viol_flag unknown");
    end
  end

  always @(negedge clk_cfg) begin
    if (armed && $isunknown({cfg_ack, cfg_rdata})) begin
      fail("cfg_ack or cfg_rdata unknown");
    end
  end

  // viol_flag may only fall on a CTRL write with bit 1 or on rst_smp_n
  int      viol_clear_until;
  logic    viol_last;

  always @(negedge clk_smp) begin
    if (armed) begin
      if (viol_last === 1'b1 && viol_flag === 1'b0 && rst_smp_n === 1'b1
          && smp_reset_time < $realtime - smp_period && bench_cycle > viol_clear_until) begin
        fail("viol_flag fell without a clear or a reset");
      end
      viol_last = viol_flag;
    end
  end

  // Violation masks of LOOP bits 24 to 26, in the bit order of the register
  // (illumination, power, timing). The bench follows its own writes, and
  // any mask that may have been in force within the check's window counts.
  logic [2:0] masks_cfg;
  logic [2:0] masks_smp;
  logic [2:0] masks_moving;
  logic [2:0] masks_recent;
  realtime    masks_time;

  function automatic real flag_window();
    return 64.0 * 16.0 + 4.0 * smp_period;
  endfunction

  task automatic masks_note();
    if (masks_time < $realtime - flag_window()) begin
      masks_recent = '0;
    end
    masks_recent = masks_recent | masks_smp | masks_moving;
    masks_time   = $realtime;
  endtask

  function automatic logic [2:0] masks_possible();
    logic [2:0] masks;
    masks = masks_smp | masks_moving;
    if (masks_time >= $realtime - flag_window()) begin
      masks = masks | masks_recent;
    end
    return masks;
  endfunction

  // rst_cfg_n clears the masks of LOOP, and the restore after rst_smp_n
  // loads them into clk_smp
  always @(negedge rst_cfg_n) begin
    masks_note();
    masks_cfg = '0;
  end

  always @(posedge rst_smp_n) begin
    masks_note();
    masks_smp = masks_cfg;
  end

  // A violation record that finds the stream idle and ready must have been
  // written within 40 clk_fab cycles, so viol_flag is set unless a clear
  // came later than that or every class of the record may have been masked.
  int      idle_ready_cycles;
  realtime last_clear_time;

  always @(posedge clk_fab) begin
    if (armed) begin
      if (rec_tvalid === 1'b1 && idle_ready_cycles >= 64 && rst_fab_n === 1'b1
          && ({rec_tdata[28], rec_tdata[29], rec_tdata[30]} & ~masks_possible()) != 3'b000
          && last_clear_time < $realtime - flag_window()
          && smp_reset_time < $realtime - flag_window()
          && viol_flag !== 1'b1) begin
        fail($sformatf("viol_flag low while violation record %08h leaves the block", rec_tdata));
      end
      if (rec_tvalid === 1'b0 && rec_tready === 1'b1 && rst_fab_n === 1'b1) begin
        idle_ready_cycles++;
      end else begin
        idle_ready_cycles = 0;
      end
    end
  end

  // ==========================================================================
  // Register port master
  // ==========================================================================

  bit      cfg_busy;
  realtime cfg_free_time;
  bit      cfg_smp_target;
  realtime cfg_request_time;

  // Targets whose acknowledge waits for clk_smp, writes of THRESH and LOOP
  // included. An even PATTERN write is held in clk_cfg and not counted.
  function automatic bit smp_target(input bit write, input logic [11:0] addr);
    if (addr == ADDR_CTRL || addr == ADDR_STATUS || addr == ADDR_DROPS) begin
      return 1'b1;
    end
    if (write && (addr == ADDR_THRESH || addr == ADDR_LOOP)) begin
      return 1'b1;
    end
    if (addr >= ADDR_PLAN && addr < 12'h800) begin
      return !(write && addr[11:9] == 3'b010 && !addr[0]);
    end
    if (plan_slots == 1024 && addr >= ADDR_PLAN_HIGH && addr < ADDR_PLAN_END) begin
      return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic cfg_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, output bit aborted);
    int    waited;
    string kind;
    kind    = write ? "write" : "read";
    aborted = 1'b0;
    rdata   = '0;
    while (cfg_busy) begin
      @(posedge clk_cfg);
    end
    cfg_busy = 1'b1;

    // Request phase, at once if the last access ended on this edge
    if (cfg_free_time != $realtime) begin
      @(posedge clk_cfg);
    end
    cfg_smp_target   = smp_target(write, addr);
    cfg_request_time = $realtime;
    if (write && addr == ADDR_CTRL && data[1]) begin
      viol_clear_until = 2147483647;
      last_clear_time  = $realtime;
    end
    if (write && (addr == ADDR_LOOP || addr == ADDR_THRESH)) begin
      masks_note();
      if (addr == ADDR_LOOP) begin
        masks_cfg = data[26:24];
      end
      masks_moving = masks_cfg;
    end
    #(DRIVE_DELAY);
    cfg_req   = 1'b1;
    cfg_we    = write;
    cfg_addr  = addr;
    cfg_wdata = write ? data : random_word();
    track_request = cfg_smp_target;

    // The host shares rst_cfg_n, so its request falls with the reset.
    waited = 0;
    forever begin
      @(posedge clk_cfg or negedge rst_cfg_n);
      if (rst_cfg_n !== 1'b1) begin
        cfg_req = 1'b0;
        aborted = 1'b1;
        break;
      end
      if (cfg_ack === 1'b1) begin
        break;
      end
      waited++;
      if (waited > CFG_TIMEOUT) begin
        fail($sformatf("no cfg_ack for %s of %03h", kind, addr));
      end
    end

    if (!aborted) begin
      rdata = cfg_rdata;
      #(DRIVE_DELAY);
      cfg_req = 1'b0;
      forever begin
        @(posedge clk_cfg or negedge rst_cfg_n);
        if (rst_cfg_n !== 1'b1) begin
          aborted = 1'b1;
          break;
        end
        if (cfg_ack === 1'b0) begin
          break;
        end
        waited++;
        if (waited > CFG_TIMEOUT) begin
          fail($sformatf("cfg_ack stuck high after %s of %03h", kind, addr));
        end
      end
    end

    if (aborted) begin
      wait (rst_cfg_n === 1'b1);
    end

    // A request cut by rst_cfg_n may still complete in clk_smp
    if (cfg_smp_target) begin
      gate_extend(GATE_TRACK, bench_cycle + (aborted ? RESTORE_TAIL : REQUEST_TAIL));
    end
    track_request = 1'b0;
    if (write && addr == ADDR_CTRL && data[1]) begin
      viol_clear_until = bench_cycle + 32;
      last_clear_time  = $realtime;
    end

    // A load cut by rst_cfg_n may still be taken, so its masks are kept
    if (write && (addr == ADDR_LOOP || addr == ADDR_THRESH)) begin
      masks_note();
      masks_smp    = aborted ? masks_smp | masks_moving : masks_moving;
      masks_moving = '0;
    end
    cfg_smp_target = 1'b0;
    cfg_free_time  = $realtime;
    cfg_busy       = 1'b0;
  endtask

  task automatic cfg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit          aborted;
    cfg_access(1'b1, addr, data, rdata, aborted);
    if (aborted) begin
      fail($sformatf("write of %03h cut by a reset", addr));
    end
  endtask

  task automatic cfg_read(input logic [11:0] addr, output logic [31:0] data);
    bit aborted;
    cfg_access(1'b0, addr, 32'd0, data, aborted);
    if (aborted) begin
      fail($sformatf("read of %03h cut by a reset", addr));
    end
  endtask

  task automatic cfg_expect(input logic [11:0] addr, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    logic [31:0] data;
    cfg_read(addr, data);
    if (((data ^ expected) & mask) != 0) begin
      fail($sformatf("%s: read %03h gave %08h, expected %08h under mask %08h",
                     what, addr, data, expected, mask));
    end
  endtask

  task automatic cfg_poll(input logic [11:0] addr, input logic [31:0] expected,
                          input logic [31:0] mask, input int timeout, input string what);
    logic [31:0] data;
    int          start;
    start = bench_cycle;
    forever begin
      cfg_read(addr, data);
      if (((data ^ expected) & mask) == 0) begin
        break;
      end
      if (bench_cycle - start > timeout) begin
        fail($sformatf("%s: %03h still %08h, waiting for %08h under mask %08h",
                       what, addr, data, expected, mask));
      end
    end
  endtask

  // ==========================================================================
  // Register port protocol
  // ==========================================================================

  logic    ack_last;
  logic    req_last;
  logic    [31:0] rdata_last;
  bit      cfg_reset_seen;
  realtime smp_low_since;

  always @(negedge rst_cfg_n) begin
    cfg_reset_seen = 1'b1;
  end

  always @(rst_smp_n) begin
    smp_low_since = (rst_smp_n === 1'b0) ? $realtime : 1.0e30;
  end

  always @(negedge clk_cfg) begin
    #0.05;
    if (armed && rst_cfg_n !== 1'b1 && cfg_ack !== 1'b0) begin
      fail("cfg_ack high while rst_cfg_n low");
    end
  end

  always @(posedge clk_cfg) begin
    if (armed && rst_cfg_n === 1'b1 && !cfg_reset_seen) begin
      if (cfg_ack === 1'b1 && ack_last === 1'b0 && cfg_req !== 1'b1 && req_last !== 1'b1) begin
        fail("cfg_ack rose without cfg_req");
      end
      if (cfg_ack === 1'b0 && ack_last === 1'b1 && cfg_req === 1'b1 && req_last === 1'b1) begin
        fail("cfg_ack fell while cfg_req was high");
      end
      if (cfg_ack === 1'b0 && cfg_rdata !== 32'd0) begin
        fail($sformatf("cfg_rdata is %08h while cfg_ack is low", cfg_rdata));
      end
      if (cfg_ack === 1'b1 && ack_last === 1'b1 && cfg_rdata !== rdata_last) begin
        fail("cfg_rdata changed while cfg_ack was high");
      end

      // The synchronized copy of rst_smp_n needs a few clk_cfg cycles to
      // hold back an acknowledge already on its way, so the check starts
      // 250 ns into the reset, or at once for a request raised 150 ns into it.
      if (cfg_ack === 1'b1 && ack_last === 1'b0 && cfg_smp_target
          && ($realtime - smp_low_since >= 5.0 * 50.0
              || cfg_request_time - smp_low_since >= 3.0 * 50.0)) begin
        fail("cfg_ack given for a clk_smp target while rst_smp_n was low");
      end
    end
    if (rst_cfg_n === 1'b1) begin
      cfg_reset_seen = 1'b0;
    end
    ack_last   = cfg_ack;
    req_last   = cfg_req;
    rdata_last = cfg_rdata;
  end

  // ==========================================================================
  // Operations of the case
  // ==========================================================================

  int          mark_cycle [1:4];
  bit          mark_seen  [1:4];

  task automatic wait_stream_idle(input int idle_cycles, input int timeout);
    int idle;
    int waited;
    idle   = 0;
    waited = 0;
    while (idle < idle_cycles) begin
      @(posedge clk_fab);
      idle = (rec_tvalid === 1'b1) ? 0 : idle + 1;
      waited++;
      if (waited > timeout) begin
        break;
      end
    end
  endtask

  task automatic drain(input int timeout);
    int          waited;
    logic [31:0] drops;
    waited = 0;
    if (form_mode) begin
      wait_stream_idle(200, timeout);
      return;
    end
    if (!drop_mode) begin
      while (expected_next < record_total) begin
        @(posedge clk_fab);
        waited++;
        if (waited > timeout) begin
          fail($sformatf("DRAIN timed out with %0d of %0d records", expected_next, record_total));
        end
      end
      return;
    end
    forever begin
      cfg_read(ADDR_DROPS, drops);
      if (received + drops[15:0] == record_total) begin
        break;
      end
      if (received + drops[15:0] > record_total) begin
        fail($sformatf("%0d records and %0d drops exceed the %0d expected",
                       received, drops[15:0], record_total));
      end
      repeat (32) @(posedge clk_fab);
      waited += 32;
      if (waited > timeout) begin
        fail($sformatf("DRAIN timed out with %0d records and %0d drops of %0d",
                       received, drops[15:0], record_total));
      end
    end
  endtask

  task automatic reset_op(input logic [2:0] mask, input int length, input int offset_ps);
    if (mask == 3'b000) begin
      fail("RESET op with no reset selected");
    end
    if (length < 200) begin
      fail($sformatf("RESET op of %0d ns, shorter than the 200 ns minimum", length));
    end
    if (cycle_time != $realtime) begin
      @(cycle_event);
    end
    #(offset_ps / 1000.0);
    pulse_reset(mask, real'(length));
  endtask

  // A background reset starts from the cycle of its operation, while the
  // operations after it go on.
  logic [2:0] background_mask;
  int         background_length;
  int         background_offset;
  event       background_start;

  always begin
    @(background_start);
    reset_op(background_mask, background_length, background_offset);
  end

  // Trials of viol_flag: the cycles it is high in a window, the rises and
  // its value at the end, sampled once a clk_smp cycle
  int trial_count;
  int trial_high  [0:TRIAL_DEPTH-1];
  int trial_rises [0:TRIAL_DEPTH-1];
  bit trial_end   [0:TRIAL_DEPTH-1];
  bit watching;

  task automatic watch_flag(input int cycles);
    int   high;
    int   rises;
    logic last;
    high  = 0;
    rises = 0;
    last  = viol_flag;
    repeat (cycles) begin
      @(negedge clk_smp);
      if (viol_flag === 1'b1) begin
        high++;
        if (last !== 1'b1) begin
          rises++;
        end
      end
      last = viol_flag;
    end
    if (trial_count >= TRIAL_DEPTH) begin
      fail("too many viol_flag trials");
    end
    trial_high[trial_count]  = high;
    trial_rises[trial_count] = rises;
    trial_end[trial_count]   = (viol_flag === 1'b1);
    trial_count++;
    watching = 1'b0;
  endtask

  int watch_cycles;

  always @(posedge watching) begin
    watch_flag(watch_cycles);
  end

  function automatic string trial_text();
    string text;
    text = "";
    for (int i = 0; i < trial_count; i++) begin
      text = {text, trial_end[i] ? " S" : $sformatf(" %0d", trial_high[i])};
    end
    return text;
  endfunction

  // The trials must end with the flag at the first value, then at the
  // other, with one change. A trial that ends low has had no rise, or with
  // pulses set, a rise that lasted as many cycles as the trial lies from
  // the change, since the record moves one cycle a trial.
  task automatic check_sweep(input logic [31:0] rule, input string what);
    int change;
    int width;
    while (watching) begin
      @(negedge clk_smp);
    end
    note($sformatf("%s: %0d trials, S set at the end, else cycles high:%s", what, trial_count, trial_text()));
    if (trial_count < 4) begin
      fail($sformatf("%s: only %0d trials", what, trial_count));
    end
    if (trial_end[0] != rule[0]) begin
      fail($sformatf("%s: viol_flag ends the first trial at %b, expected %b:%s",
                     what, trial_end[0], rule[0], trial_text()));
    end
    change = -1;
    for (int i = 0; i < trial_count; i++) begin
      if (trial_rises[i] > 1) begin
        fail($sformatf("%s: viol_flag rose %0d times in trial %0d", what, trial_rises[i], i));
      end
      if (change < 0 && trial_end[i] != rule[0]) begin
        change = i;
      end
      if (change >= 0 && trial_end[i] != !rule[0]) begin
        fail($sformatf("%s: viol_flag changes its outcome more than once:%s", what, trial_text()));
      end
    end
    if (change < 0) begin
      fail($sformatf("%s: viol_flag has one outcome only:%s", what, trial_text()));
    end
    for (int i = 0; i < trial_count; i++) begin
      if (!trial_end[i]) begin
        width = !rule[1] ? 0 : (rule[0] ? i - change + 1 : change - i);
        if (trial_high[i] != width) begin
          fail($sformatf("%s: viol_flag high for %0d cycles in trial %0d, expected %0d:%s",
                         what, trial_high[i], i, width, trial_text()));
        end
      end
    end
    trial_count = 0;
  endtask

  task automatic flag_op(input int mode, input int cycles, input logic [31:0] expected,
                         input logic [31:0] mask, input int index);
    logic [31:0] status;
    case (mode)
      FLAG_CHECK: begin
        if (((viol_flag ^ expected[0]) & mask[0]) !== 1'b0) begin
          fail($sformatf("op %0d FLAG: viol_flag is %b, expected %b", index, viol_flag, expected[0]));
        end
      end
      FLAG_WATCH: begin
        if (watching) begin
          fail($sformatf("op %0d FLAG: a watch is still running", index));
        end
        watch_cycles = cycles;
        watching     = 1'b1;
      end
      FLAG_SWEEP: begin
        check_sweep(expected, $sformatf("op %0d FLAG sweep", index));
      end
      default: begin
        cfg_read(ADDR_STATUS, status);
        if (status[6] !== viol_flag) begin
          fail($sformatf("op %0d FLAG: STATUS bit 6 is %b, viol_flag %b", index, status[6], viol_flag));
        end
      end
    endcase
  endtask

  task automatic run_ops();
    logic [159:0] op;
    int           index;
    logic [7:0]   code;
    logic [23:0]  arg;
    logic [31:0]  data;
    logic [31:0]  expected;
    logic [31:0]  mask;
    index = 0;
    forever begin
      if (index >= OP_DEPTH) begin
        fail("ops.hex has no END");
      end
      op       = ops[index];
      code     = op[127:120];
      arg      = op[119:96];
      data     = op[95:64];
      expected = op[63:32];
      mask     = op[31:0];
      wait_cycle(int'(op[159:128]));

      case (code)
        OP_WRITE: begin
          cfg_write(arg[11:0], data);
        end
        OP_READ: begin
          cfg_expect(arg[11:0], expected, mask, $sformatf("op %0d READ", index));
        end
        OP_POLL: begin
          cfg_poll(arg[11:0], expected, mask, int'(data), $sformatf("op %0d POLL", index));
        end
        OP_RESET: begin
          if (arg[3]) begin
            background_mask   = arg[2:0];
            background_length = int'(data);
            background_offset = int'(expected);
            -> background_start;
          end else begin
            reset_op(arg[2:0], int'(data), int'(expected));
          end
        end
        OP_FLAG: begin
          flag_op(int'(arg), int'(data), expected, mask, index);
        end
        OP_READY: begin
          if (arg > 2) begin
            fail($sformatf("op %0d READY with mode %0d", index, arg));
          end
          ready_state   = data;
          ready_percent = int'(expected);
          ready_mode    = int'(arg);
        end
        OP_MARK: begin
          if (arg < 1 || arg > 4) begin
            fail($sformatf("op %0d MARK %0d unknown", index, arg));
          end
          mark_cycle[arg] = bench_cycle;
          mark_seen[arg]  = 1'b1;
          case (arg)
            1: $display("FIGURE idle_start_ns %0d", longint'($realtime));
            2: $display("FIGURE idle_end_ns %0d", longint'($realtime));
            3: $display("FIGURE full_start_ns %0d", longint'($realtime));
            4: $display("FIGURE full_end_ns %0d", longint'($realtime));
            default: ;
          endcase
        end
        OP_DRAIN: begin
          drain(int'(data));
        end
        OP_DROPS: begin
          cfg_expect(ADDR_DROPS, expected, mask, $sformatf("op %0d DROPS", index));
        end
        OP_END: begin
          break;
        end
        default: begin
          fail($sformatf("op %0d has unknown code %02h", index, code));
        end
      endcase
      index++;
    end
  endtask

  task automatic finish_case();
    logic [31:0] drops;
    int          valid_cycles;
    real         figure;
    if (form_mode) begin
      return;
    end
    if (drop_mode) begin
      drain(4000);
      cfg_read(ADDR_DROPS, drops);
      if (received + drops[15:0] != record_total) begin
        fail($sformatf("%0d records and %0d drops, %0d expected", received, drops[15:0], record_total));
      end
    end else begin
      drain(4000);
    end

    if (mark_seen[3] && mark_seen[4]) begin
      if (drop_mode && skipped != 0) begin
        fail("samples_per_cycle needs every record of the window, but records were dropped");
      end
      if (mark_cycle[4] <= mark_cycle[3]) begin
        fail("full-load window is empty");
      end
      valid_cycles = 0;
      for (int cycle = mark_cycle[3]; cycle < mark_cycle[4]; cycle++) begin
        if (cycle < beat_total && beats[cycle][64]) begin
          valid_cycles++;
        end
      end
      figure = 4.0 * valid_cycles / (mark_cycle[4] - mark_cycle[3]);
      $display("FIGURE samples_per_cycle %0.3f", figure);
    end
  endtask

  // ==========================================================================
  // Bench plan for the reset runs
  // ==========================================================================

  task automatic pick_bench_beam();
    bench_beam = 8'd255;
    while (bench_beam > 0 && beam_used[bench_beam]) begin
      bench_beam--;
    end
  endtask

  function automatic logic [31:0] bench_plan_word(input int slot);
    logic [31:0] word;
    word        = '0;
    word[31]    = (slot == 3);
    word[30]    = (slot == 1 || slot == 3);
    word[29:28] = (slot == 3) ? 2'd2 : 2'd0;
    word[27:20] = bench_beam;
    word[15:0]  = BENCH_SLOT_LENGTH;
    return word;
  endfunction

  // Writes the bench plan into the shadow and makes it active.
  task automatic bench_plan_load();
    cfg_poll(ADDR_STATUS, 32'd0, 32'h0000_0008, 400000, "swap pending before the bench plan");
    for (int slot = 0; slot < 4; slot++) begin
      cfg_write(ADDR_PLAN + slot, bench_plan_word(slot));
    end
    cfg_write(ADDR_CTRL, 32'h0000_0004);
    cfg_write(ADDR_CTRL, 32'h0000_0001);
    cfg_poll(ADDR_STATUS, 32'h0000_0012, 32'h0000_0012, 400000, "bench plan swap");
    bench_gap_until = bench_cycle + 4 * BENCH_FRAME;
  endtask

  task automatic bench_setup();
    form_mode  = 1'b1;
    ready_mode = READY_HIGH;
    pick_bench_beam();
    note($sformatf("bench plan on beam %0d", bench_beam));

    cfg_expect(ADDR_ID, id_value(), '1, "ID");
    cfg_write(ADDR_PATTERN + 2 * bench_beam, random_word());
    cfg_write(ADDR_PATTERN + 2 * bench_beam + 1, random_word());
    cfg_write(ADDR_POWER + bench_beam, 32'h0000_1000);
    cfg_write(ADDR_TIMING + bench_beam, 32'h0000_0000);

    // No magnitude reaches THRESH, so every dwell is a miss and the loop
    // stays on the plan.
    cfg_write(ADDR_THRESH, 32'hffff_ffff);
    cfg_write(ADDR_LOOP, LOOP_RESET);
    cfg_write(ADDR_CTRL, 32'h0000_0006);

    // Until the first frame sync of the sample source, the bench plan runs
    // from the origin of the case's last frame.
    gate_free = 1'b1;
    bench_plan_load();

    generator_state     = random_word();
    generator_next_sync = bench_cycle + 16;
    use_generator       = 1'b1;
    gate_extend_all(generator_next_sync + 2 * BENCH_FRAME);
    gate_free = 1'b0;
    bench_plan_active   = 1'b1;
    bench_records       = 0;
    wait_bench_record(0, 6 * BENCH_FRAME, "from the bench plan");
    wait_bench_record(bench_record_time, 2 * BENCH_FRAME, "after the first of the bench plan");
  endtask

  // Slot 1 of the bench plan with class 1. It goes into the shadow plan
  // only, so a record of slot 1 with class 1 shows a write into the active
  // plan.
  function automatic logic [31:0] shadow_marker();
    logic [31:0] word;
    word        = bench_plan_word(1);
    word[29:28] = 2'd1;
    return word;
  endfunction

  // Smallest full exercise of the block after a reset: a shadow-plan word,
  // a clk_smp target and both loaded registers written and read back, then
  // a whole frame of records.
  task automatic block_works(input realtime since, input bit reload, input string what);
    logic [31:0] value;
    cfg_write(ADDR_PLAN + 1, shadow_marker());
    value = random_deviation();
    cfg_write(ADDR_TIMING + bench_beam, value);
    cfg_expect(ADDR_TIMING + bench_beam, value, '1, {what, ": TIMING read-back"});
    cfg_write(ADDR_THRESH, 32'hffff_ffff);
    cfg_write(ADDR_LOOP, LOOP_RESET);
    cfg_expect(ADDR_THRESH, 32'hffff_ffff, '1, {what, ": THRESH read-back"});
    cfg_expect(ADDR_LOOP, LOOP_RESET, '1, {what, ": LOOP read-back"});
    cfg_expect(ADDR_PLAN + 1, shadow_marker(), '1, {what, ": shadow plan read-back"});
    if (reload) begin
      bench_plan_load();
    end
    wait_bench_record(since, 5 * BENCH_FRAME, {"after ", what});
    wait_bench_record(bench_record_time, 2 * BENCH_FRAME, {"in the frame after ", what});
    cfg_write(ADDR_PLAN + 1, bench_plan_word(1));
  endtask

  // Holds the stream with the given number of beats of a record passed.
  task automatic stall_record(input int passed, output logic [31:0] first_word);
    int waited;
    ready_mode = READY_BENCH;
    waited     = 0;
    first_word = '0;
    forever begin
      @(posedge clk_fab);
      #1.0;
      if (rec_tvalid === 1'b1 && u_monitor.beat == 0) begin
        first_word = rec_tdata;
      end
      if (rec_tvalid === 1'b1 && u_monitor.beat == passed) begin
        rec_tready = 1'b0;
        break;
      end
      rec_tready = 1'b1;
      waited++;
      if (waited > 200 * BENCH_FRAME) begin
        fail("no record on the stream to hold");
      end
    end
  endtask

  // ==========================================================================
  // Reset runs
  // ==========================================================================

  task automatic run_reset_smp();
    logic [31:0] status_before;
    logic [31:0] status_after;
    logic [31:0] first_word;
    logic [31:0] value;
    int          records_before;
    int          cuts_before;
    realtime     release_time;

    wait_cycles(2 * BENCH_FRAME);
    if (viol_flag !== 1'b1) begin
      fail("viol_flag not set by the illumination violation of slot 3");
    end
    cfg_read(ADDR_STATUS, status_before);
    if (status_before[6] !== 1'b1 || status_before[1] !== 1'b1) begin
      fail($sformatf("STATUS %08h before the reset lacks plan valid or viol_flag", status_before));
    end

    // Record on the stream and a clk_smp read in flight
    stall_record(1, first_word);
    records_before = record_count;
    cuts_before    = cut_count;
    fork
      cfg_read(ADDR_STATUS, status_after);
      begin
        @(posedge cfg_req);
        #(50.0 + 3.1);
        pulse_reset(RESET_SMP, 600.0);
      end
    join
    release_time = smp_release_time;

    // Requests raised well inside the reset, one through the arbiter and
    // one through the configuration load
    for (int kind = 0; kind < 2; kind++) begin
      wait_cycles(BENCH_FRAME);
      fork
        begin
          #(200.0);
          if (kind == 0) begin
            cfg_read(ADDR_STATUS, status_after);
          end else begin
            cfg_write(ADDR_THRESH, 32'hffff_ffff);
          end
          if ($realtime < smp_release_time) begin
            fail("clk_smp request acknowledged while rst_smp_n was low");
          end
        end
        pulse_reset(RESET_SMP, 600.0);
      join
    end

    // Accesses from the first clk_cfg cycle after the release. The shadow
    // write must wait for the restored plan state, or it lands in the
    // active plan. That shows only with u_plan_b active, since the reset
    // leaves u_plan_a active until the restore.
    cfg_read(ADDR_STATUS, value);
    if (value[2] !== 1'b1) begin
      bench_plan_load();
    end
    wait_cycles(BENCH_FRAME);
    pulse_reset(RESET_SMP, 400.0);
    release_time = $realtime;
    @(posedge clk_cfg);
    cfg_free_time = $realtime;
    cfg_write(ADDR_PLAN + 1, shadow_marker());
    value = random_deviation();
    cfg_write(ADDR_TIMING + bench_beam, value);
    cfg_expect(ADDR_TIMING + bench_beam, value, '1, "write in the first cycle after rst_smp_n");
    cfg_expect(ADDR_PLAN + 1, shadow_marker(), '1, "shadow write in the first cycle after rst_smp_n");

    // The held record completes whole
    ready_mode = READY_HIGH;
    wait (record_count > records_before);
    if (record_words[127:96] !== first_word || cut_count != cuts_before) begin
      fail($sformatf("record %08h on the stream did not complete across rst_smp_n", first_word));
    end

    // Plan state restored, sticky swap bits cleared, and a new dwell tracked
    cfg_poll(ADDR_STATUS, status_before & 32'h0000_0006, 32'h0000_0036, 4 * BENCH_FRAME,
             "plan state after rst_smp_n");
    cfg_expect(ADDR_DROPS, 32'd0, 32'h0000_ffff, "DROPS after rst_smp_n");
    wait_bench_record(release_time, 5 * BENCH_FRAME, "after rst_smp_n");
    for (int count = 0; record_frame(bench_record_words[127:96]) != 6'd0
                         || record_slot(bench_record_words[127:96]) != 10'd1; count++) begin
      if (count > 6) begin
        fail("no record of frame 0 after rst_smp_n, so the sequencer did not restart");
      end
      wait_bench_record(bench_record_time, 2 * BENCH_FRAME, "in the first frames after rst_smp_n");
    end

    // Swap request in the first clk_cfg cycle after the release. The reset
    // starts just after a frame sync, so the sequencer is still stopped and
    // the swap must act at once on the restored plan state. Both banks hold
    // the bench plan.
    for (int slot = 0; slot < 4; slot++) begin
      cfg_write(ADDR_PLAN + slot, bench_plan_word(slot));
    end
    cfg_read(ADDR_STATUS, status_before);
    wait_cycle(generator_next_sync + 8);
    pulse_reset(RESET_SMP, 400.0);
    release_time = $realtime;
    @(posedge clk_cfg);
    cfg_free_time = $realtime;
    cfg_write(ADDR_CTRL, 32'h0000_0005);
    cfg_expect(ADDR_STATUS, {26'd0, 3'b010, ~status_before[2], 2'b10}, 32'h0000_003f,
               "swap in the first cycle after rst_smp_n, sequencer stopped");
    wait_bench_record(release_time, 5 * BENCH_FRAME, "after the swap that followed rst_smp_n");
  endtask

  task automatic run_reset_fab();
    logic [31:0] first_word;
    logic        viol_before;
    int          cuts_before;
    realtime     release_time;

    for (int passed = 0; passed < 4; passed++) begin
      wait_cycles(BENCH_FRAME);
      stall_record(passed, first_word);
      repeat (2 + passed) @(posedge clk_fab);
      #(3.3);
      cuts_before = cut_count;
      viol_before = viol_flag;
      pulse_reset(RESET_FAB, 400.0);
      release_time = $realtime;
      if (cut_count != cuts_before + 1) begin
        fail("rst_fab_n did not cut the record on the stream");
      end
      if (viol_before === 1'b1 && viol_flag !== 1'b1) begin
        fail("viol_flag changed on rst_fab_n");
      end
      forbid_w0    = cut_words[127:96];
      forbid_from  = bench_records;
      forbid_valid = 1'b1;
      ready_mode   = READY_HIGH;
      wait_bench_record(release_time, 4 * BENCH_FRAME, "after rst_fab_n");
      wait_bench_record(bench_record_time, 2 * BENCH_FRAME, "second after rst_fab_n");
      cfg_expect(ADDR_DROPS, 32'd0, 32'h0000_ffff, "DROPS after rst_fab_n");
    end
    forbid_valid = 1'b0;
    fab_reset_sweep();
  endtask

  // rst_fab_n in steps of one clk_smp cycle around the handover of a bank
  // that holds one record, the slot 1 record of the bench plan, to an idle
  // reader. Every frame carries the same samples and the clocks have the
  // same phases in every frame, so only the reset moves. The record must be
  // received whole, counted in DROPS, or lost once its bank was acknowledged,
  // in that order of the bands as the reset comes later: received after the
  // reset, counted, lost, received before it.
  task automatic fab_reset_sweep();
    localparam int SWEEP_BEFORE = 40;
    localparam int SWEEP_AFTER  = 12;
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    logic [5:0]  frame;
    int          sync;
    int          arrival;
    int          first;
    int          cuts_before;
    int          counted;
    bit          seen;
    string       bands;
    string       outcome;

    ready_mode       = READY_HIGH;
    generator_seed   = random_word();
    generator_repeat = 1'b1;

    // First beat of the slot 1 record, in cycles after the frame sync
    sync = generator_next_sync + BENCH_FRAME;
    wait_cycle(sync + 2 * BENCH_SLOT_LENGTH - 64);
    wait (rec_tvalid === 1'b1);
    arrival = bench_cycle - sync;
    first   = arrival - SWEEP_BEFORE;
    note($sformatf("slot 1 record leaves %0d cycles after the frame sync", arrival));

    bands = "";
    for (int step = 0; step <= SWEEP_BEFORE + SWEEP_AFTER; step++) begin
      cfg_read(ADDR_DROPS, drops_before);
      sync = generator_next_sync;
      if (sync - bench_cycle < BENCH_SLOT_LENGTH) begin
        sync += BENCH_FRAME;
      end
      wait_cycle(sync + BENCH_SLOT_LENGTH);
      if (record_slot(bench_record_words[127:96]) != 10'd3) begin
        fail($sformatf("no slot 3 record before sweep step %0d", step));
      end
      frame       = frame_after(record_frame(bench_record_words[127:96]));
      cuts_before = cut_count;
      wait_cycle(sync + first + step);
      #((step % 5) * 1.1 + 0.3);
      pulse_reset(RESET_FAB, 200.0);
      if (cut_count != cuts_before) begin
        forbid_w0    = cut_words[127:96];
        forbid_from  = bench_records;
        forbid_valid = 1'b1;
      end

      // The slot 3 record of the same frame is written well after the reset
      wait_cycle(sync + 4 * BENCH_SLOT_LENGTH + 80);
      cfg_read(ADDR_DROPS, drops_after);
      counted = int'(drops_after[15:0]) - int'(drops_before[15:0]);
      seen    = bench_record_seen(10'd1, frame);
      if (!bench_record_seen(10'd3, frame)) begin
        fail($sformatf("slot 3 record of frame %0d missing after sweep step %0d", frame, step));
      end
      if (counted < 0 || counted > 1) begin
        fail($sformatf("DROPS moved by %0d at sweep step %0d, with one record at stake", counted, step));
      end
      if (seen && counted != 0) begin
        fail($sformatf("DROPS counts the record of frame %0d that was received, sweep step %0d",
                       frame, step));
      end
      outcome = seen ? "R" : (counted != 0 ? "C" : "L");
      bands   = {bands, outcome};
    end
    forbid_valid     = 1'b0;
    generator_repeat = 1'b0;
    note({"received, counted, lost by sweep step: ", bands});

    // Bands R, C, L, R in this order, with counted records present
    if (!sweep_bands_ordered(bands)) begin
      fail({"records at rst_fab_n out of the order received, counted, lost, received: ", bands});
    end
    for (int i = 0; i < bands.len() && bands[i] != "C"; i++) begin
      if (i == bands.len() - 1) begin
        fail({"no record counted in DROPS at rst_fab_n, so unacknowledged banks were lost: ", bands});
      end
    end
  endtask

  function automatic bit sweep_bands_ordered(input string bands);
    string order;
    int    position;
    order    = "RCLR";
    position = 0;
    for (int i = 0; i < bands.len(); i++) begin
      while (position < 4 && bands[i] != order[position]) begin
        position++;
      end
      if (position == 4) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic run_reset_cfg();
    logic [31:0] shadow [0:511];
    logic [31:0] status_before;
    logic [31:0] status_after;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] rdata;
    bit          aborted;
    realtime     start;
    real         duration;
    int          trials;
    int          slot;
    realtime     release_time;

    // Swap requests cut by the reset take effect once or not at all. The
    // shadow holds the bench plan too, so a swap changes nothing else.
    for (int i = 0; i < 4; i++) begin
      cfg_write(ADDR_PLAN + i, bench_plan_word(i));
    end
    cfg_write(ADDR_CTRL, 32'h0000_0004);
    @(posedge clk_cfg);
    cfg_free_time = $realtime;
    start = $realtime;
    cfg_write(ADDR_CTRL, 32'h0000_0000);
    duration = $realtime - start;
    trials   = int'(duration / smp_period) + 6;
    for (int trial = 0; trial < trials; trial += 2) begin
      cfg_read(ADDR_STATUS, status_before);
      @(posedge clk_cfg);
      cfg_free_time = $realtime;
      fork
        cfg_access(1'b1, ADDR_CTRL, 32'h0000_0001, rdata, aborted);
        begin
          #(trial * smp_period + 0.7);
          pulse_reset(RESET_CFG, 200.0);
        end
      join
      cfg_poll(ADDR_STATUS, 32'd0, 32'h0000_0008, 3 * BENCH_FRAME, "swap after rst_cfg_n");
      cfg_read(ADDR_STATUS, status_after);
      if (status_after[5] || status_after[2] != (status_before[2] ^ status_after[4])) begin
        fail($sformatf("swap request cut by rst_cfg_n: STATUS %08h before, %08h after",
                       status_before, status_after));
      end
      cfg_write(ADDR_CTRL, 32'h0000_0004);
    end

    // Length of one shadow-plan write
    @(posedge clk_cfg);
    cfg_free_time = $realtime;
    start = $realtime;
    cfg_write(ADDR_PLAN + 12'd500, 32'd0);
    duration = $realtime - start;
    trials   = int'(duration / smp_period) + 6;
    note($sformatf("shadow-plan write takes %0.1f ns, %0d trials", duration, trials));

    // Known contents everywhere, since an unwritten SRAM word reads unknown
    for (int i = 0; i < 512; i++) begin
      shadow[i] = random_word();
      cfg_write(ADDR_PLAN + i, shadow[i]);
    end

    for (int trial = 0; trial < trials; trial++) begin
      slot  = 64 + trial;
      value = random_word();
      @(posedge clk_cfg);
      cfg_free_time = $realtime;
      fork
        cfg_access(1'b1, ADDR_PLAN + slot, value, rdata, aborted);
        begin
          #(trial * smp_period + 0.7);
          pulse_reset(RESET_CFG, 200.0 + (trial % 3) * 50.0);
        end
      join
      release_time = $realtime;

      @(posedge clk_cfg);
      cfg_free_time = $realtime;
      cfg_expect(ADDR_THRESH, THRESH_RESET, '1, "THRESH in the first cycle after rst_cfg_n");
      cfg_expect(ADDR_LOOP, LOOP_RESET, '1, "LOOP after rst_cfg_n");
      cfg_read(ADDR_PLAN + slot, data);
      if (data !== shadow[slot] && data !== value) begin
        fail($sformatf("plan word %0d is %08h after rst_cfg_n, neither old %08h nor new %08h",
                       slot, data, shadow[slot], value));
      end
      shadow[slot] = data;
      cfg_expect(ADDR_PLAN + slot + 1, shadow[slot + 1], '1, "next plan word after rst_cfg_n");
      cfg_expect(ADDR_PLAN, shadow[0], '1, "plan word 0 after rst_cfg_n");
    end

    for (int i = 0; i < 512; i++) begin
      cfg_expect(ADDR_PLAN + i, shadow[i], '1, "shadow plan after the rst_cfg_n trials");
    end

    // Shadow write held by a pending swap and cut by rst_cfg_n after clk_smp
    // has taken it. The write completes at the next frame wrap, and the next
    // request, raised in the first clk_cfg cycle after the release, must not
    // move it to its own address. Both banks hold the bench plan in words 0
    // to 3, so the swap changes nothing else.
    for (int i = 0; i < 4; i++) begin
      cfg_write(ADDR_PLAN + i, bench_plan_word(i));
    end
    cfg_read(ADDR_STATUS, status_before);
    wait_cycle(generator_next_sync + 320);
    cfg_write(ADDR_CTRL, 32'h0000_0004);
    cfg_write(ADDR_CTRL, 32'h0000_0001);
    value = random_word();
    @(posedge clk_cfg);
    cfg_free_time = $realtime;
    fork
      cfg_access(1'b1, ADDR_PLAN + 2, value, rdata, aborted);
      begin
        #(500.0);
        pulse_reset(RESET_CFG, 200.0);
      end
    join
    release_time = $realtime;
    @(posedge clk_cfg);
    cfg_free_time = $realtime;
    cfg_expect(ADDR_PLAN + 1, bench_plan_word(1), '1, "plan word after a cut write held by a swap");
    cfg_read(ADDR_PLAN + 2, data);
    if (data !== bench_plan_word(2) && data !== value) begin
      fail($sformatf("plan word 2 is %08h after a cut write held by a swap, neither old %08h nor new %08h",
                     data, bench_plan_word(2), value));
    end
    cfg_expect(ADDR_PLAN + 0, bench_plan_word(0), '1, "plan word 0 after a cut write held by a swap");
    cfg_expect(ADDR_PLAN + 3, bench_plan_word(3), '1, "plan word 3 after a cut write held by a swap");
    cfg_expect(ADDR_STATUS, {26'd0, 3'b010, ~status_before[2], 2'b11}, 32'h0000_003f,
               "swap after a cut write held by it");
    block_works(release_time, 1'b0, "rst_cfg_n");
    cfg_reset_then_smp_reset();
  endtask

  // rst_cfg_n alone and later rst_smp_n alone, with illumination masked
  // before. clk_smp keeps the mask through rst_cfg_n, but the restore after
  // rst_smp_n carries LOOP as clk_cfg then holds it, which is its reset
  // value, so slot 3 sets viol_flag again.
  task automatic cfg_reset_then_smp_reset();
    realtime release_time;
    int      start;

    cfg_write(ADDR_LOOP, LOOP_RESET | 32'h0100_0000);
    cfg_write(ADDR_CTRL, 32'h0000_0002);
    wait_cycles(2 * BENCH_FRAME);
    if (viol_flag !== 1'b0) begin
      fail("viol_flag set by slot 3 with illumination masked");
    end

    pulse_reset(RESET_CFG, 200.0);
    cfg_expect(ADDR_LOOP, LOOP_RESET, '1, "LOOP after rst_cfg_n with illumination masked");
    cfg_expect(ADDR_THRESH, THRESH_RESET, '1, "THRESH after rst_cfg_n with illumination masked");
    wait_cycles(2 * BENCH_FRAME);
    if (viol_flag !== 1'b0) begin
      fail("viol_flag set after rst_cfg_n alone, so clk_smp lost the illumination mask");
    end

    // The flag is looked at with the first beat of the next slot 3 record,
    // half a clk_fab cycle before the stream's own flag check sees it.
    pulse_reset(RESET_SMP, 200.0);
    release_time = $realtime;
    start        = bench_cycle;
    forever begin
      @(negedge clk_fab);
      if (rec_tvalid === 1'b1 && u_monitor.beat == 0 && rec_tdata[22:15] == bench_beam
          && record_slot(rec_tdata) == 10'd3) begin
        break;
      end
      if (bench_cycle - start > 5 * BENCH_FRAME) begin
        fail("no record of slot 3 after rst_smp_n that followed rst_cfg_n");
      end
    end
    if (viol_flag !== 1'b1) begin
      fail({"viol_flag clear after slot 3 once rst_smp_n followed rst_cfg_n, ",
            "so the restore kept the old mask"});
    end
    cfg_expect(ADDR_STATUS, 32'h0000_0040, 32'h0000_0040,
               "STATUS bit 6 once rst_smp_n followed rst_cfg_n");

    // Back to the settings of the bench plan
    cfg_write(ADDR_THRESH, 32'hffff_ffff);
    wait_bench_record(bench_record_time, 2 * BENCH_FRAME, "after THRESH written again");
  endtask

  // Each reset of exactly 200 ns, alone and all together, with its start
  // swept over a register-port request and over a log handover.
  task automatic reset_min_trial(input logic [2:0] mask, input real delay, input bit request,
                                 input int kind);
    logic [31:0] rdata;
    bit          aborted;
    realtime     release_time;

    ready_mode    = READY_RANDOM;
    ready_percent = 50 + random_word() % 51;
    if (request) begin
      @(posedge clk_cfg);
      cfg_free_time = $realtime;
      fork
        case (kind)
          0: cfg_access(1'b1, ADDR_TIMING + bench_beam, random_deviation(), rdata, aborted);
          1: cfg_access(1'b1, ADDR_THRESH, 32'hffff_ffff, rdata, aborted);
          default: cfg_access(1'b0, ADDR_POWER + bench_beam, 32'd0, rdata, aborted);
        endcase
        begin
          #(delay);
          pulse_reset(mask, 200.0);
        end
      join
    end else begin
      #(delay);
      pulse_reset(mask, 200.0);
    end
    release_time = $realtime;
    ready_mode   = READY_HIGH;
    block_works(release_time, mask == RESET_ALL, "a 200 ns reset");
  endtask

  task automatic run_reset_min();
    logic [2:0] masks [0:3];
    logic [31:0] rdata;
    bit          aborted;
    realtime     start;
    real         request_length;
    real         handover_length;
    int          request_steps;
    int          handover_steps;
    int          payload_end;

    masks[0] = RESET_SMP;
    masks[1] = RESET_FAB;
    masks[2] = RESET_CFG;
    masks[3] = RESET_ALL;

    // Length of a request into clk_smp
    @(posedge clk_cfg);
    cfg_free_time = $realtime;
    start = $realtime;
    cfg_access(1'b1, ADDR_TIMING + bench_beam, 32'd0, rdata, aborted);
    request_length = $realtime - start;
    request_steps  = int'(2.0 * request_length / smp_period) + 8;

    // Payload end of slot 1 to the first beat of its record
    ready_mode  = READY_HIGH;
    wait_stream_idle(8, 100000);
    payload_end = generator_next_sync + 2 * BENCH_SLOT_LENGTH;
    wait_cycle(payload_end);
    start = $realtime;
    wait (rec_tvalid === 1'b1);
    handover_length = $realtime - start;
    handover_steps  = int'(handover_length / 8.0) + 24;
    note($sformatf("request %0.1f ns, %0d steps; handover %0.1f ns, %0d steps",
                   request_length, request_steps, handover_length, handover_steps));

    for (int m = 0; m < 4; m++) begin
      for (int step = 0; step < request_steps; step++) begin
        reset_min_trial(masks[m], step * smp_period / 2.0 + (step % 5) * 1.1 + 0.4, 1'b1, step % 3);
      end
      for (int step = 0; step < handover_steps; step++) begin
        payload_end = generator_next_sync + 2 * BENCH_SLOT_LENGTH;
        if (payload_end - BENCH_FRAME > bench_cycle + 2) begin
          payload_end -= BENCH_FRAME;
        end
        wait_cycle(payload_end);
        reset_min_trial(masks[m], step * 8.0 + (step % 7) * 0.9 + 0.3, 1'b0, 0);
      end
      note($sformatf("reset mask %0d swept", masks[m]));
    end
  endtask

  // ==========================================================================
  // Dwell log run
  // ==========================================================================

  // With rec_tready low, the reader holds both banks once 130 records are
  // kept, and every later record is dropped. The dropped records of slot 3
  // carry an illumination violation and must leave viol_flag clear.
  task automatic run_log_drops();
    logic [31:0] drops_before;
    logic [31:0] drops_held;
    logic [31:0] drops_after;
    int          start;

    cfg_read(ADDR_DROPS, drops_before);
    ready_mode = READY_LOW;
    start      = bench_cycle;
    do begin
      wait_cycles(BENCH_FRAME);
      cfg_read(ADDR_DROPS, drops_held);
      if (bench_cycle - start > 80 * BENCH_FRAME) begin
        fail("no record dropped with rec_tready held low");
      end
    end while (drops_held[15:0] == drops_before[15:0]);
    note($sformatf("drops from cycle %0d, %0d cycles after rec_tready fell",
                   bench_cycle, bench_cycle - start));
    if (viol_flag !== 1'b1) begin
      fail("viol_flag not set by the records of slot 3 written before the drops");
    end

    // Cleared while both banks are held
    cfg_write(ADDR_CTRL, 32'h0000_0002);
    cfg_read(ADDR_DROPS, drops_held);
    wait_cycles(3 * BENCH_FRAME);
    cfg_read(ADDR_DROPS, drops_after);
    if (drops_after[15:0] - drops_held[15:0] < 16'd4) begin
      fail($sformatf("DROPS moved from %0d to %0d in three frames with both banks held",
                     drops_held[15:0], drops_after[15:0]));
    end
    if (viol_flag !== 1'b0) begin
      fail("viol_flag set by a record dropped for want of a free bank");
    end
    cfg_expect(ADDR_STATUS, 32'd0, 32'h0000_0040,
               "STATUS bit 6 after records dropped for want of a free bank");

    // The kept records leave with one break where records were dropped, and
    // the next written record of slot 3 sets the flag
    bench_gap_until = bench_cycle + 8 * BENCH_FRAME;
    ready_mode      = READY_HIGH;
    start           = bench_cycle;
    while (viol_flag !== 1'b1) begin
      @(cycle_event);
      if (bench_cycle - start > 8 * BENCH_FRAME) begin
        fail("viol_flag not set by a written record of slot 3 after the drops");
      end
    end
    wait_bench_record($realtime, 8 * BENCH_FRAME, "after the dropped records");
    wait_bench_record(bench_record_time, 2 * BENCH_FRAME, "in the frame after the dropped records");
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  int watchdog_cycles = CASE_MARGIN;

  task automatic watchdog();
    wait (bench_cycle >= watchdog_cycles);
    fail("watchdog");
  endtask

  // ==========================================================================
  // Runs and chains of runs
  // ==========================================================================

  // A run name of the form NAME+NAME runs the cases one after the other.
  // Every case of a chain is of one level, and only the last may have a
  // procedure on the bench plan.
  task automatic split_runs(input string name);
    int first;
    first = 0;
    run_names.delete();
    for (int i = 0; i <= name.len(); i++) begin
      if (i == name.len() || name[i] == "+") begin
        if (i == first) begin
          fail({"empty case name in run ", name});
        end
        run_names.push_back(name.substr(first, i - 1));
        first = i + 1;
      end
    end
    for (int part = 0; part < run_names.size(); part++) begin
      select_run(run_names[part]);
      if (derivative_run(run_names[part]) != derivative_run(run_names[0])) begin
        fail({"run ", name, " chains cases of two levels"});
      end
      if (plan_run && part < run_names.size() - 1) begin
        fail({"run ", name, " chains ", run_names[part], ", whose procedure must come last"});
      end
      if (run_names.size() > 1 && !file_exists({case_dir, "/ops.hex"})) begin
        fail({"no case files in ", case_dir});
      end
    end
  endtask

  task automatic select_run(input string name);
    case_dir   = {"tests/cases/", name};
    run_base   = base_name(name);
    plan_slots = derivative_run(name) ? 1024 : 512;
    reset_run  = (run_base == "reset_smp" || run_base == "reset_fab"
                  || run_base == "reset_cfg" || run_base == "reset_min");
    plan_run   = reset_run || run_base == "log";
  endtask

  function automatic int case_watchdog();
    int cycles;
    cycles = (plan_run ? RESET_BUDGET : 0) + CASE_MARGIN;
    for (int i = 0; i < OP_DEPTH && ops[i][127:120] != 8'h00; i++) begin
      cycles = (plan_run ? RESET_BUDGET : 0) + CASE_MARGIN + int'(ops[i][159:128]);
    end
    return cycles;
  endfunction

  // The next case of a chain starts from a reset of all three domains that
  // is released at the phase of the power-up release against all three
  // clocks (they repeat every 400 ns), so that the case sees the block as
  // it does alone. SRAM contents carry over, and no case reads a word that
  // it has not written.
  task automatic next_case(input string name);
    realtime release_time;
    note({"next case of the chain: ", name});
    chain_cycles += bench_cycle;
    select_run(name);
    all_released   = 1'b0;
    bench_cycle    = -1;
    smp_frame_sync = 1'b0;
    smp_tvalid     = 1'b0;
    smp_tdata      = '0;
    window_take.delete();
    window_search.delete();
    window_last.delete();
    for (int gate = 0; gate < 4; gate++) begin
      gate_until[gate] = -1;
    end
    rst_smp_n      = 1'b0;
    rst_fab_n      = 1'b0;
    rst_cfg_n      = 1'b0;
    smp_reset_time = $realtime;
    release_time   = 403.7 + 400.0 * $ceil($realtime / 400.0);

    expected_next    = 0;
    received         = 0;
    skipped          = 0;
    recent_count     = 0;
    trial_count      = 0;
    viol_clear_until = 0;
    ready_mode       = READY_HIGH;
    ready_percent    = 100;
    ready_state      = 32'd1;
    for (int i = 1; i <= 4; i++) begin
      mark_seen[i] = 1'b0;
    end
    load_case();
    if (!case_present) begin
      fail({"no case files in ", case_dir});
    end
    watchdog_cycles = case_watchdog();

    #(release_time - $realtime);
    rst_smp_n        = 1'b1;
    rst_fab_n        = 1'b1;
    rst_cfg_n        = 1'b1;
    smp_release_time = $realtime;
    all_released     = 1'b1;
    gate_extend_all(RESET_TAIL);
    gate_extend(GATE_TRACK, RESTORE_TAIL);
    wait (bench_cycle >= 0);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    done              = 1'b0;
    armed             = 1'b0;
    watchdog_cycles   = CASE_MARGIN;
    bench_cycle       = -1;
    cycle_time        = 0;
    all_released      = 1'b0;
    release_edges     = 0;
    use_generator     = 1'b0;
    generator_state   = 32'h0bad_5eed;
    generator_next_sync = 0;
    generator_repeat  = 1'b0;
    generator_seed    = '0;
    bench_random      = 32'h2545_f491;
    chain_cycles      = 0;
    plan_slots        = 512;
    ready_mode        = READY_HIGH;
    ready_percent     = 100;
    ready_state       = 32'd1;
    form_mode         = 1'b0;
    bench_plan_active = 1'b0;
    expected_next     = 0;
    received          = 0;
    skipped           = 0;
    recent_count      = 0;
    bench_beam        = 8'd255;
    bench_records     = 0;
    bench_record_time = 0;
    bench_record_words = '0;
    forbid_valid      = 1'b0;
    forbid_w0         = '0;
    forbid_from       = 0;
    bench_gap_until   = 0;
    smp_reset_time    = -1.0e6;
    smp_release_time  = 0;
    viol_clear_until  = 0;
    viol_last         = 1'b0;
    masks_cfg         = '0;
    masks_smp         = '0;
    masks_moving      = '0;
    masks_recent      = '0;
    masks_time        = -1.0e6;
    trial_count       = 0;
    watching          = 1'b0;
    watch_cycles      = 0;
    idle_ready_cycles = 0;
    last_clear_time   = -1.0e6;
    cfg_busy          = 1'b0;
    cfg_free_time     = -1.0;
    cfg_smp_target    = 1'b0;
    cfg_request_time  = 0;
    ack_last          = 1'b0;
    req_last          = 1'b0;
    rdata_last        = '0;
    cfg_reset_seen    = 1'b0;
    smp_low_since     = 1.0e30;
    gate_check        = $test$plusargs("gate_check");
    gate_free         = 1'b0;
    track_request     = 1'b0;
    tvalid_last       = 1'b0;
    for (int gate = 0; gate < 4; gate++) begin
      gate_until[gate] = -1;
      gate_found[gate] = 0;
    end
    for (int i = 1; i <= 4; i++) begin
      mark_cycle[i] = 0;
      mark_seen[i]  = 1'b0;
    end

    rst_smp_n      = 1'b0;
    rst_fab_n      = 1'b0;
    rst_cfg_n      = 1'b0;
    smp_tdata      = '0;
    smp_tvalid     = 1'b0;
    smp_frame_sync = 1'b0;
    rec_tready     = 1'b1;
    cfg_req        = 1'b0;
    cfg_we         = 1'b0;
    cfg_addr       = '0;
    cfg_wdata      = '0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    split_runs(test_name);
    select_run(run_names[0]);
    load_case();
    if (!case_present && !reset_run) begin
      fail({"no case files in ", case_dir});
    end
    watchdog_cycles = case_watchdog();

    // Power-up reset of all three domains
    #403.7;
    rst_smp_n    = 1'b1;
    rst_fab_n    = 1'b1;
    rst_cfg_n    = 1'b1;
    all_released = 1'b1;
    gate_extend_all(RESET_TAIL);
    gate_extend(GATE_TRACK, RESTORE_TAIL);
    #1.0;
    armed = 1'b1;
    fork
      watchdog();
    join_none
    wait (bench_cycle >= 0);
    if (gate_check) begin
      check_gates_found();
    end

    for (int part = 0; part < run_names.size(); part++) begin
      if (part > 0) begin
        next_case(run_names[part]);
      end
      if (case_present) begin
        run_ops();
        finish_case();
      end
    end

    if (plan_run) begin
      bench_setup();
      case (run_base)
        "log":       run_log_drops();
        "reset_smp": run_reset_smp();
        "reset_fab": run_reset_fab();
        "reset_cfg": run_reset_cfg();
        default:     run_reset_min();
      endcase
    end

    $display("FIGURE cycles %0d", chain_cycles + bench_cycle);
    if (!done) begin
      done = 1'b1;
      $display("BENCH PASS");
      $finish(0);
    end
  end

endmodule
