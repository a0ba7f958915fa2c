module vit_bmu #(
  parameter int ACS_UNITS = 16
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   load,
  input  logic [15:0]            soft_values,
  input  logic [$clog2(64/ACS_UNITS)-1:0] cycle,
  output logic [ACS_UNITS*6-1:0] bm0,
  output logic [ACS_UNITS*6-1:0] bm1,
  output logic [ACS_UNITS*7-1:0] bm_diff
);

  localparam int PAIRS = ACS_UNITS / 2;
  localparam int PAIR_BITS = $clog2(PAIRS);
  localparam int CYCLES = 64 / ACS_UNITS;
  localparam int CYCLE_BITS = $clog2(CYCLES);

  // cost of each soft value for a code bit of 0 and of 1
  logic [3:0] cost_zero [4];
  logic [3:0] cost_one [4];

  for (genvar i = 0; i < 4; i++) begin : g_cost
    logic [3:0] value;
    logic [3:0] clipped;

    assign value = soft_values[4*i +: 4];
    assign clipped = (value == 4'b1000) ? 4'b1001 : value;
    assign cost_zero[i] = 4'd7 - clipped;
    assign cost_one[i] = 4'd14 - cost_zero[i];
  end

  // metric of each codeword {x2, x1, x0} and its distance to the complement
  logic [47:0] metric;
  logic [55:0] delta;

  for (genvar code = 0; code < 8; code++) begin : g_code
    logic [5:0] bit0;
    logic [5:0] bit1;
    logic [5:0] bit2;
    logic [5:0] bit3;

    assign bit0 = {2'd0, code[0] ? cost_one[0] : cost_zero[0]};
    assign bit1 = {2'd0, code[1] ? cost_one[1] : cost_zero[1]};
    assign bit2 = {2'd0, code[2] ? cost_one[2] : cost_zero[2]};
    assign bit3 = {2'd0, code[0] ? cost_one[3] : cost_zero[3]};
    assign metric[6*code +: 6] = bit0 + bit1 + bit2 + bit3;
    assign delta[7*code +: 7] = 7'd56 - {metric[6*code +: 6], 1'b0};
  end

  // step register
  logic        gated_clk;
  logic [47:0] metric_q;
  logic [55:0] delta_q;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .rst_n      (1'b1),
    .gated_clk  (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    metric_q <= metric;
    delta_q <= delta;
  end

  // unit u serves butterfly {bitreverse(cycle), u mod PAIRS} and target states with top bit u / PAIRS
  for (genvar unit = 0; unit < ACS_UNITS; unit++) begin : g_unit
    localparam logic UPPER = (unit >= PAIRS);
    localparam logic [PAIR_BITS-1:0] PAIR = PAIR_BITS'(unit % PAIRS);

    logic [4:0] butterfly;
    logic [2:0] code;
    logic [2:0] complement;

    assign butterfly[PAIR_BITS-1:0] = PAIR;

    for (genvar i = 0; i < CYCLE_BITS; i++) begin : g_reverse
      assign butterfly[PAIR_BITS+i] = cycle[CYCLE_BITS-1-i];
    end

    // codeword of the transition from the even predecessor
    assign code[0] = butterfly[3] ^ butterfly[2] ^ butterfly[0] ^ UPPER;
    assign code[1] = butterfly[4] ^ butterfly[3] ^ butterfly[2] ^ UPPER;
    assign code[2] = butterfly[4] ^ butterfly[1] ^ UPPER;

    assign complement = ~code;
    assign bm0[6*unit +: 6] = metric_q[6*code +: 6];
    assign bm1[6*unit +: 6] = metric_q[6*complement +: 6];
    assign bm_diff[7*unit +: 7] = delta_q[7*code +: 7];
  end

endmodule
