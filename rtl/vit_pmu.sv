module vit_pmu #(
  parameter int ACS_UNITS = 16
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        active,
  input  logic                        first,
  input  logic [$clog2(64/ACS_UNITS)-1:0] cycle,
  input  logic [ACS_UNITS*11-1:0]     pm_new,
  input  logic [$clog2(64/ACS_UNITS)-1:0] written_cycle,
  output logic [ACS_UNITS*11/2-1:0]   pm0,
  output logic [ACS_UNITS*11/2-1:0]   pm1,
  output logic [ACS_UNITS*11-1:0]     pm_written
);

  localparam int PAIRS = ACS_UNITS / 2;
  localparam int CYCLES = 64 / ACS_UNITS;
  localparam int SLOTS = 2 * CYCLES;

  // the slots of pair p hold two queues, read at slot 0 by pair {0, p >> 1} and at the top slot by pair {1, p >> 1}
  // new metrics join the lower queue in the first half of a step and the upper one in the second, so no slot is idle
  localparam int FROM_ABOVE = 0;
  localparam int FROM_BELOW = 1;
  localparam int FROM_LOW = 2;
  localparam int FROM_HIGH = 3;

  function automatic int lower_fill(int step_cycle);
    if (step_cycle <= CYCLES / 2)
      return CYCLES + step_cycle;
    return 2 * CYCLES - step_cycle;
  endfunction

  function automatic int slot_source(int slot, int step_cycle);
    int fill;
    fill = lower_fill(step_cycle);
    if (slot < fill - 1)
      return FROM_ABOVE;
    if (slot == fill - 1)
      return (step_cycle < CYCLES / 2) ? FROM_LOW : FROM_HIGH;
    if (slot == fill)
      return (step_cycle < CYCLES / 2) ? FROM_HIGH : FROM_LOW;
    return FROM_BELOW;
  endfunction

  function automatic logic [CYCLES-1:0] source_mask(int slot, int source);
    logic [CYCLES-1:0] mask;
    for (int step_cycle = 0; step_cycle < CYCLES; step_cycle++)
      mask[step_cycle] = (slot_source(slot, step_cycle) == source);
    return mask;
  endfunction

  // slot that takes the metric of state j (upper = 0) or j + 32 (upper = 1) in a cycle
  function automatic int written_slot(int step_cycle, int upper);
    int fill;
    fill = lower_fill(step_cycle);
    if ((step_cycle < CYCLES / 2) == (upper == 0))
      return fill - 1;
    return fill;
  endfunction

  logic [CYCLES-1:0] cycle_onehot;
  logic [CYCLES-1:0] written_onehot;
  logic [10:0]       head [PAIRS];
  logic [10:0]       tail [PAIRS];

  assign cycle_onehot = CYCLES'(1) << cycle;
  assign written_onehot = CYCLES'(1) << written_cycle;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    logic        gated_clk;
    logic [10:0] low;
    logic [10:0] high;
    logic [10:0] slot [SLOTS];

    assign low = pm_new[11*pair +: 11];
    assign high = pm_new[11*(pair+PAIRS) +: 11];

    clock_gate u_gate (
      .clk        (clk),
      .enable     (active),
      .test_enable(scan_en),
      .rst_n      (1'b1),
      .gated_clk  (gated_clk)
    );

    for (genvar index = 0; index < SLOTS; index++) begin : g_slot
      localparam logic [CYCLES-1:0] TAKE_ABOVE = source_mask(index, FROM_ABOVE);
      localparam logic [CYCLES-1:0] TAKE_BELOW = source_mask(index, FROM_BELOW);
      localparam logic [CYCLES-1:0] TAKE_LOW = source_mask(index, FROM_LOW);
      localparam logic [CYCLES-1:0] TAKE_HIGH = source_mask(index, FROM_HIGH);

      logic [10:0] above;
      logic [10:0] below;
      logic [10:0] next;

      if (index + 1 < SLOTS) begin : g_above
        assign above = slot[index+1];
      end else begin : g_top
        assign above = '0;
      end

      if (index > 0) begin : g_below
        assign below = slot[index-1];
      end else begin : g_bottom
        assign below = '0;
      end

      assign next = ({11{|(TAKE_ABOVE & cycle_onehot)}} & above)
                  | ({11{|(TAKE_BELOW & cycle_onehot)}} & below)
                  | ({11{|(TAKE_LOW & cycle_onehot)}} & low)
                  | ({11{|(TAKE_HIGH & cycle_onehot)}} & high);

      always_ff @(posedge gated_clk) begin
        slot[index] <= next;
      end
    end

    assign head[pair] = slot[0];
    assign tail[pair] = slot[SLOTS-1];

    // the two metrics that the pair wrote on the last edge, still in place for one cycle
    logic [10:0] written_low;
    logic [10:0] written_high;

    always_comb begin
      written_low = '0;
      written_high = '0;
      for (int step_cycle = 0; step_cycle < CYCLES; step_cycle++) begin
        written_low |= {11{written_onehot[step_cycle]}} & slot[written_slot(step_cycle, 0)];
        written_high |= {11{written_onehot[step_cycle]}} & slot[written_slot(step_cycle, 1)];
      end
    end

    assign pm_written[11*pair +: 11] = written_low;
    assign pm_written[11*(pair+PAIRS) +: 11] = written_high;
  end

  // pair p reads the states {bitreverse(cycle), p, x} from pairs {p mod PAIRS/2, x}
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_read
    localparam int SOURCE = 2 * (pair % (PAIRS / 2));
    localparam logic UPPER = (pair >= PAIRS / 2);

    logic [10:0] even;
    logic [10:0] odd;
    logic        start_state;

    assign even = UPPER ? tail[SOURCE] : head[SOURCE];
    assign odd = UPPER ? tail[SOURCE+1] : head[SOURCE+1];

    // a frame starts with 0 in state 0 and 256 elsewhere
    assign start_state = (pair == 0) && (cycle == '0);
    assign pm0[11*pair +: 11] = first ? (start_state ? 11'd0 : 11'd256) : even;
    assign pm1[11*pair +: 11] = first ? 11'd256 : odd;
  end

endmodule
