// ============================================================================
// sram_arbiter.sv    SRAM port-0 arbitration and register-port accesses
// ============================================================================

module sram_arbiter
  import dwelltrack_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  rst_n,
  input  logic                  rst_pin_n,

  // Register-port requests
  input  logic                  req_pending,
  input  logic                  req_we,
  input  logic [11:0]           req_addr,
  input  logic [31:0]           req_wdata,
  input  logic [31:0]           req_wdata_pair,
  output logic                  req_done,
  output logic [31:0]           req_rdata,

  // Status and control
  input  logic                  running,
  input  logic                  plan_valid,
  input  logic                  active_bank,
  input  logic                  swap_pending,
  input  logic                  swap_done,
  input  logic                  swap_absorbed,
  input  logic                  viol_flag,
  input  logic [15:0]           frame_count,
  input  logic [15:0]           drop_count,
  output logic                  swap_request,
  output logic                  viol_clear,
  output logic                  status_clear,

  // Plan SRAMs
  input  logic                  seq_fetch,
  input  logic [SLOT_WIDTH-1:0] seq_slot,
  input  logic [31:0]           plan_a_word,
  input  logic [31:0]           plan_b_word,
`ifndef DWELLTRACK_PLAN1024
  output logic                  shadow_read,
`endif
  output logic                  plan_a_cs,
  output logic                  plan_a_we,
  output logic [SLOT_WIDTH-1:0] plan_a_addr,
  output logic                  plan_b_cs,
  output logic                  plan_b_we,
  output logic [SLOT_WIDTH-1:0] plan_b_addr,
  output logic [31:0]           plan_din,

  // Pattern SRAM
  input  logic                  pattern_request,
  input  logic [7:0]            pattern_beam,
  output logic                  pattern_grant,
  output logic                  pattern_low_valid,
  output logic                  pattern_high_valid,
  output logic [31:0]           pattern_word,
  output logic                  pattern_cs,
  output logic                  pattern_we,
  output logic [8:0]            pattern_addr,
  output logic [31:0]           pattern_din,
  input  logic [31:0]           pattern_dout,

  // Power statistic SRAM
  input  logic                  power_lock,
  input  logic                  power_read,
  input  logic                  power_write,
  input  logic [7:0]            power_beam,
  input  logic [31:0]           power_wdata,
  output logic [31:0]           power_word,
  output logic                  power_cs,
  output logic                  power_we,
  output logic [7:0]            power_addr,
  output logic [31:0]           power_din,
  input  logic [31:0]           power_dout,

  // Timing statistic SRAM
  input  logic                  offset_read,
  input  logic [7:0]            offset_beam,
  input  logic                  timing_write,
  input  logic [7:0]            timing_beam,
  input  logic [15:0]           timing_wdata,
  output logic                  timing_grant,
  output logic [15:0]           offset_word,
  output logic                  timing_cs,
  output logic                  timing_we,
  output logic [3:0]            timing_wmask,
  output logic [7:0]            timing_addr,
  output logic [31:0]           timing_din,
  input  logic [31:0]           timing_dout,

  output logic                  busy
);

  // Fine gates
  logic clk_request_data;
  logic clk_pattern_word;
  logic clk_power_word;
  logic clk_timing_word;

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic is_ctrl;
  logic is_status;
  logic is_drops;
  logic is_plan;
  logic is_pattern;
  logic is_power;
  logic is_timing;
  logic is_memory;

  assign is_ctrl    = req_addr == 12'h001;
  assign is_status  = req_addr == 12'h002;
  assign is_drops   = req_addr == 12'h003;
`ifdef DWELLTRACK_PLAN1024
  assign is_plan    = req_addr[11:9] == 3'b001 || req_addr[11:9] == 3'b100;
`else
  assign is_plan    = req_addr[11:9] == 3'b001;
`endif
  assign is_pattern = req_addr[11:9] == 3'b010;
  assign is_power   = req_addr[11:8] == 4'h6;
  assign is_timing  = req_addr[11:8] == 4'h7;
  assign is_memory  = is_plan | is_pattern | is_power | is_timing;

  // ==========================================================================
  // Register-port sequence
  // ==========================================================================

  logic       req_active;
  logic       register_request;
  logic       request_plan;
  logic       request_pattern;
  logic       request_power;
  logic       request_timing;
  logic       request_write;
`ifdef DWELLTRACK_PLAN1024
  logic       request_high;
`endif
  logic       req_issued;
  logic       pair_second;
  logic       read_bank;
  logic [1:0] read_stage;
  logic [2:0] fetch_stage;
  logic       fetch_start;
  logic       plan_free;
  logic       pattern_free;
  logic       power_free;
  logic       timing_free;
  logic       issue;
  logic       register_access;
  logic       write_done;
  logic       plan_issue;
  logic       pattern_issue;
  logic       power_issue;
  logic       timing_issue;
  logic       ctrl_write;
  logic [31:0] status_word;
  logic [31:0] register_word;
  logic [31:0] memory_word;
  logic [31:0] timing_word;

  // Functional users go first. A shadow-plan write also waits out a pending
  // swap, so that it lands in the plan that is shadow after the swap.
  assign plan_free    = ~(request_write & swap_pending);
  assign pattern_free = ~pattern_request & ~fetch_stage[0];
  assign power_free   = ~power_lock;
  assign timing_free  = ~offset_read & ~timing_write;

  // The request's target and direction are taken into registers as it
  // becomes active, so that the chip selects, which open the SRAM ports'
  // fine gates, and register_access, which opens fg_request_data, come from
  // registers of this clock alone. The held request cannot change before it
  // is done.
  assign issue = req_active & ~req_issued
               & ((request_plan & plan_free) | (request_pattern & pattern_free)
                | (request_power & power_free) | (request_timing & timing_free));
  assign register_access = req_active & register_request;

  assign plan_issue    = issue & request_plan;
  assign pattern_issue = issue & request_pattern;
  assign power_issue   = issue & request_power;
  assign timing_issue  = issue & request_timing;

  // A pattern write carries both words of the beam and takes two cycles
  assign write_done = (issue & request_write & ~request_pattern) | pair_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_active       <= 1'b0;
      register_request <= 1'b0;
      request_plan     <= 1'b0;
      request_pattern  <= 1'b0;
      request_power    <= 1'b0;
      request_timing   <= 1'b0;
      request_write    <= 1'b0;
`ifdef DWELLTRACK_PLAN1024
      request_high     <= 1'b0;
`endif
      req_issued       <= 1'b0;
      pair_second <= 1'b0;
      read_stage  <= '0;
      read_bank   <= 1'b0;
      req_done    <= 1'b0;
    end else begin
      pair_second <= pattern_issue & request_write;
      read_stage  <= {read_stage[0], issue & ~request_write};
      if (plan_issue) begin
        read_bank <= ~active_bank;
      end
      if (write_done || read_stage[1] || register_access) begin
        req_active <= 1'b0;
        req_issued <= 1'b0;
        req_done   <= 1'b1;
      end else begin
        req_done <= 1'b0;
        if (issue) begin
          req_issued <= 1'b1;
        end
        if (req_pending && !req_active && !req_done) begin
          req_active       <= 1'b1;
          register_request <= ~is_memory;
          request_plan     <= is_plan;
          request_pattern  <= is_pattern;
          request_power    <= is_power;
          request_timing   <= is_timing;
          request_write    <= req_we;
`ifdef DWELLTRACK_PLAN1024
          request_high     <= req_addr[11];
`endif
        end
      end
    end
  end

  assign status_word = {frame_count, 9'b0, viol_flag, swap_absorbed, swap_done,
                        swap_pending, active_bank, plan_valid, running};

  always_comb begin
    if (is_status) begin
      register_word = status_word;
    end else if (is_drops) begin
      register_word = {16'b0, drop_count};
    end else begin
      register_word = 32'b0;
    end
  end

  always_comb begin
    if (is_plan) begin
      memory_word = read_bank ? plan_b_word : plan_a_word;
    end else if (is_pattern) begin
      memory_word = pattern_word;
    end else if (is_power) begin
      memory_word = power_word;
    end else begin
      memory_word = timing_word;
    end
  end

  always_ff @(posedge clk_request_data) begin
    req_rdata <= register_access ? register_word : memory_word;
  end

  assign ctrl_write   = register_access & is_ctrl & req_we;
  assign swap_request = ctrl_write & req_wdata[0];
  assign viol_clear   = ctrl_write & req_wdata[1];
  assign status_clear = ctrl_write & req_wdata[2];

  // ==========================================================================
  // Plan SRAMs
  // ==========================================================================

  logic [SLOT_WIDTH-1:0] shadow_slot;

`ifdef DWELLTRACK_PLAN1024
  // PLAN_HIGH (0x800) holds slots 512 to 1023, so address bit 11 is slot
  // bit 9. It selects the macro whose port gate opens, so it comes from the
  // register taken with the request's target, as the chip selects do. The
  // banks find their read cycles from chip select and write.
  assign shadow_slot = {request_high, req_addr[8:0]};
`else
  assign shadow_read = plan_issue & ~request_write;
  assign shadow_slot = req_addr[8:0];
`endif
  assign plan_din    = req_wdata;

  assign plan_a_cs   = (seq_fetch & ~active_bank) | (plan_issue & active_bank);
  assign plan_a_we   = plan_issue & active_bank & request_write;
  assign plan_a_addr = active_bank ? shadow_slot : seq_slot;

  assign plan_b_cs   = (seq_fetch & active_bank) | (plan_issue & ~active_bank);
  assign plan_b_we   = plan_issue & ~active_bank & request_write;
  assign plan_b_addr = active_bank ? seq_slot : shadow_slot;

  // ==========================================================================
  // Pattern SRAM
  // ==========================================================================

  // A fetch reads word 2b, then 2b+1, and never starts between the two
  // words of a pattern write
  assign fetch_start   = pattern_request & ~fetch_stage[0] & ~pair_second;
  assign pattern_grant = fetch_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_stage <= '0;
    end else begin
      fetch_stage <= {fetch_stage[1:0], fetch_start};
    end
  end

  assign pattern_low_valid  = fetch_stage[1];
  assign pattern_high_valid = fetch_stage[2];

  assign pattern_cs = fetch_start | fetch_stage[0] | pattern_issue | pair_second;
  assign pattern_we = (pattern_issue & request_write) | pair_second;

  always_comb begin
    if (fetch_start) begin
      pattern_addr = {pattern_beam, 1'b0};
    end else if (fetch_stage[0]) begin
      pattern_addr = {pattern_beam, 1'b1};
    end else if (request_write) begin
      pattern_addr = {req_addr[8:1], pair_second};
    end else begin
      pattern_addr = req_addr[8:0];
    end
  end

  assign pattern_din = pair_second ? req_wdata : req_wdata_pair;

  // ==========================================================================
  // Statistics SRAMs
  // ==========================================================================

  assign power_cs   = power_read | power_write | power_issue;
  assign power_we   = power_write | (power_issue & request_write);
  assign power_addr = power_lock ? power_beam : req_addr[7:0];
  assign power_din  = power_lock ? power_wdata : req_wdata;

  // The tracker's offset read goes ahead of the comparator's deviation write
  assign timing_grant = timing_write & ~offset_read;

  assign timing_cs    = offset_read | timing_grant | timing_issue;
  assign timing_we    = timing_grant | (timing_issue & request_write);
  assign timing_wmask = timing_grant ? 4'b1100 : 4'b1111;
  assign timing_din   = timing_grant ? {timing_wdata, 16'b0} : req_wdata;

  always_comb begin
    if (offset_read) begin
      timing_addr = offset_beam;
    end else if (timing_grant) begin
      timing_addr = timing_beam;
    end else begin
      timing_addr = req_addr[7:0];
    end
  end

  // ==========================================================================
  // Read data registers
  // ==========================================================================

  logic pattern_return;
  logic power_return;
  logic timing_return;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pattern_return <= 1'b0;
      power_return   <= 1'b0;
      timing_return  <= 1'b0;
    end else begin
      pattern_return <= pattern_cs & ~pattern_we;
      power_return   <= power_cs & ~power_we;
      timing_return  <= timing_cs & ~timing_we;
    end
  end

  // Each SRAM output goes straight into its register, which is clocked only
  // in the cycle that the read data arrives
  always_ff @(posedge clk_pattern_word) begin
    pattern_word <= pattern_dout;
  end

  always_ff @(posedge clk_power_word) begin
    power_word <= power_dout;
  end

  always_ff @(posedge clk_timing_word) begin
    timing_word <= timing_dout;
  end

  assign offset_word = timing_word[15:0];

  assign busy = req_active | req_done | (|fetch_stage) | pattern_return | power_return
              | timing_return;

  // ==========================================================================
  // Fine gates
  // ==========================================================================

  fine_gate fg_request_data (
    .clk         (clk),
    .enable      (register_access || read_stage[1]),
    .test_enable (scan_en),
    .gated_clk   (clk_request_data)
  );

  fine_gate fg_pattern_word (
    .clk         (clk),
    .enable      (pattern_return),
    .test_enable (scan_en),
    .gated_clk   (clk_pattern_word)
  );

  fine_gate fg_power_word (
    .clk         (clk),
    .enable      (power_return),
    .test_enable (scan_en),
    .gated_clk   (clk_power_word)
  );

  fine_gate fg_timing_word (
    .clk         (clk),
    .enable      (timing_return),
    .test_enable (scan_en),
    .gated_clk   (clk_timing_word)
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // The checks are off while the reset pin or its synchronized copy is low.
  // The pin is needed because in simulation the synchronized reset can start
  // high and fall only at the first clock edge.

  // One access per SRAM port and cycle
  assert property (@(posedge clk) disable iff (!rst_n || !rst_pin_n)
    $onehot0({fetch_start, fetch_stage[0], pattern_issue, pair_second}));
  assert property (@(posedge clk) disable iff (!rst_n || !rst_pin_n)
    $onehot0({power_read | power_write, power_issue}));
  assert property (@(posedge clk) disable iff (!rst_n || !rst_pin_n)
    $onehot0({offset_read, timing_grant, timing_issue}));

  // No shadow write while a swap is pending
  assert property (@(posedge clk) disable iff (!rst_n || !rst_pin_n)
    plan_issue && req_we |-> !swap_pending);

endmodule
