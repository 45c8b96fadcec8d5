// ============================================================================
// correlator_tree.sv    signed sum of one lane and component
// ============================================================================

module correlator_tree
  import dwelltrack_pkg::*;
(
  input  logic                                      clk,
  input  logic [CORR_LENGTH-1:0][PRODUCT_WIDTH-1:0] terms,
  input  logic [CORR_LENGTH-1:0]                    signs,
  output logic signed [CORR_SUM_WIDTH-1:0]          sum
);

  localparam int GROUP_SIZE  = 8;
  localparam int GROUPS      = (CORR_LENGTH + GROUP_SIZE - 1) / GROUP_SIZE;
  localparam int PAIRS       = GROUPS / 2;
  localparam int GROUP_WIDTH = PRODUCT_WIDTH + 3;
  localparam int PAIR_WIDTH  = GROUP_WIDTH + 1;

  // The terms are spread evenly over the groups, so that no group is short
  // enough to leave copies of its sign bit in the registers.
  function automatic int group_size(int group);
    return CORR_LENGTH / GROUPS + ((group < CORR_LENGTH % GROUPS) ? 1 : 0);
  endfunction

  function automatic int group_start(int group);
    return group * (CORR_LENGTH / GROUPS) + ((group < CORR_LENGTH % GROUPS) ? group : CORR_LENGTH % GROUPS);
  endfunction

  logic signed [GROUP_WIDTH-1:0]    group_next [GROUPS];
  logic signed [GROUP_WIDTH-1:0]    group_sum [GROUPS];
  logic signed [PAIR_WIDTH-1:0]     pair_sum [PAIRS];
  logic signed [CORR_SUM_WIDTH-1:0] lone_part;
  logic signed [CORR_SUM_WIDTH-1:0] sum_next;

  // ==========================================================================
  // Groups of up to eight terms
  // ==========================================================================

  // A negated term is its complement plus one, so the sign bit also enters
  // the sum as a carry into bit 0.
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_next[group] = '0;
      for (int part = 0; part < GROUP_SIZE; part++) begin
        if (part < group_size(group)) begin
          group_next[group] = group_next[group]
                            + GROUP_WIDTH'(signed'(terms[group_start(group)+part] ^ {PRODUCT_WIDTH{signs[group_start(group)+part]}}))
                            + GROUP_WIDTH'(signs[group_start(group)+part]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      group_sum[group] <= group_next[group];
    end
  end

  // ==========================================================================
  // Pairs of groups
  // ==========================================================================

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      pair_sum[pair] <= PAIR_WIDTH'(group_sum[2*pair]) + PAIR_WIDTH'(group_sum[2*pair+1]);
    end
  end

  // An odd group out passes at its own width
  if (GROUPS % 2 == 1) begin : g_odd
    logic signed [GROUP_WIDTH-1:0] lone_sum;

    always_ff @(posedge clk) begin
      lone_sum <= group_sum[GROUPS-1];
    end

    assign lone_part = CORR_SUM_WIDTH'(lone_sum);
  end else begin : g_even
    assign lone_part = '0;
  end

  // ==========================================================================
  // Final sum
  // ==========================================================================

  always_comb begin
    sum_next = lone_part;
    for (int pair = 0; pair < PAIRS; pair++) begin
      sum_next = sum_next + CORR_SUM_WIDTH'(pair_sum[pair]);
    end
  end

  always_ff @(posedge clk) begin
    sum <= sum_next;
  end

endmodule
