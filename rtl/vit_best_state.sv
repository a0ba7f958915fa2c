module vit_best_state #(
  parameter int ACS_UNITS = 16
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            active,
  input  logic                            block,
  input  logic [$clog2(64/ACS_UNITS)-1:0] cycle,
  output logic [$clog2(64/ACS_UNITS)-1:0] written_cycle,
  input  logic [ACS_UNITS*11-1:0]         pm_written,
  output logic                            best_valid,
  output logic [5:0]                      best_state
);

  localparam int PAIRS = ACS_UNITS / 2;
  localparam int CYCLES = 64 / ACS_UNITS;
  localparam int CYCLE_BITS = $clog2(CYCLES);
  localparam int PAIR_BITS = $clog2(PAIRS);
  localparam int LEAVES = ACS_UNITS;
  localparam int LEVELS = $clog2(ACS_UNITS);
  localparam int STAGES = (LEVELS + 1) / 2;

  function automatic logic [CYCLE_BITS-1:0] reverse_cycle(logic [CYCLE_BITS-1:0] value);
    for (int bit_index = 0; bit_index < CYCLE_BITS; bit_index++)
      reverse_cycle[bit_index] = value[CYCLE_BITS-1-bit_index];
  endfunction

  // a is worse when b is smaller modulo 2048, or equal with the lower state
  function automatic logic take_second(logic [10:0] metric_a, logic [5:0] state_a, logic [10:0] metric_b, logic [5:0] state_b);
    logic [10:0] difference;
    difference = metric_b - metric_a;
    return difference[10] || ((difference == '0) && (state_b < state_a));
  endfunction

  // cycle of the metrics in the slots, only for steps that queue a block job
  logic written_valid;
  logic written_first;
  logic written_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_valid <= 1'b0;
      written_first <= 1'b0;
      written_last <= 1'b0;
      written_cycle <= '0;
    end else begin
      written_valid <= active && block;
      written_first <= active && block && (cycle == '0);
      written_last <= active && block && (cycle == CYCLE_BITS'(CYCLES - 1));
      written_cycle <= cycle;
    end
  end

  // pipeline flags, stage 0 is the cycle after the write
  logic stage_valid [STAGES+1];
  logic stage_first [STAGES+1];
  logic stage_last [STAGES+1];
  logic stage_clk [1:STAGES];

  assign stage_valid[0] = written_valid;
  assign stage_first[0] = written_first;
  assign stage_last[0] = written_last;

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    logic valid;
    logic first;
    logic last;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid <= 1'b0;
        first <= 1'b0;
        last <= 1'b0;
      end else begin
        valid <= stage_valid[stage-1];
        first <= stage_first[stage-1];
        last <= stage_last[stage-1];
      end
    end

    assign stage_valid[stage] = valid;
    assign stage_first[stage] = first;
    assign stage_last[stage] = last;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (stage_valid[stage-1]),
      .test_enable(scan_en),
      .rst_n      (rst_n),
      .gated_clk  (stage_clk[stage])
    );
  end

  // smallest metric of one cycle, units in state order so that a tie keeps the left leaf
  // a register follows every second level, since one comparison takes about a quarter of the period
  logic [10:0] level_metric [LEVELS+1][LEAVES];
  logic [5:0]  level_state [LEVELS+1][LEAVES];

  for (genvar unit = 0; unit < LEAVES; unit++) begin : g_leaf
    assign level_metric[0][unit] = pm_written[11*unit +: 11];
    assign level_state[0][unit] = {1'(unit / PAIRS), reverse_cycle(written_cycle), PAIR_BITS'(unit % PAIRS)};
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam bit HELD = ((level + 1) % 2 == 0) || (level + 1 == LEVELS);
    localparam int STAGE = (level + 2) / 2;

    for (genvar node = 0; node < (LEAVES >> (level + 1)); node++) begin : g_node
      logic [10:0] left_metric;
      logic [10:0] right_metric;
      logic        right_smaller;
      logic [10:0] chosen_metric;
      logic [5:0]  chosen_state;

      assign left_metric = level_metric[level][2*node];
      assign right_metric = level_metric[level][2*node+1];
      assign right_smaller = (11'(right_metric - left_metric) >= 11'd1024);
      assign chosen_metric = right_smaller ? right_metric : left_metric;
      assign chosen_state = right_smaller ? level_state[level][2*node+1] : level_state[level][2*node];

      if (HELD) begin : g_held
        logic [10:0] metric;
        logic [5:0]  state;

        always_ff @(posedge stage_clk[STAGE]) begin
          metric <= chosen_metric;
          state <= chosen_state;
        end

        assign level_metric[level+1][node] = metric;
        assign level_state[level+1][node] = state;
      end else begin : g_wire
        assign level_metric[level+1][node] = chosen_metric;
        assign level_state[level+1][node] = chosen_state;
      end
    end
  end

  logic        cycle_valid;
  logic        cycle_first;
  logic        cycle_last;
  logic [10:0] cycle_metric;
  logic [5:0]  cycle_state;

  assign cycle_valid = stage_valid[STAGES];
  assign cycle_first = stage_first[STAGES];
  assign cycle_last = stage_last[STAGES];
  assign cycle_metric = level_metric[LEVELS][0];
  assign cycle_state = level_state[LEVELS][0];

  // running best over the cycles of a step
  logic [10:0] step_metric;
  logic [5:0]  step_state;
  logic [10:0] merged_metric;
  logic [5:0]  merged_state;
  logic        keep_cycle;
  logic        step_clk;

  assign keep_cycle = cycle_first || take_second(step_metric, step_state, cycle_metric, cycle_state);
  assign merged_metric = keep_cycle ? cycle_metric : step_metric;
  assign merged_state = keep_cycle ? cycle_state : step_state;

  clock_gate u_step_gate (
    .clk        (clk),
    .enable     (cycle_valid),
    .test_enable(scan_en),
    .rst_n      (rst_n),
    .gated_clk  (step_clk)
  );

  always_ff @(posedge step_clk) begin
    step_metric <= merged_metric;
    step_state <= merged_state;
  end

  assign best_valid = cycle_valid && cycle_last;
  assign best_state = merged_state;

endmodule
