module vit_survivor #(
  parameter int ACS_UNITS = 16
) (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 active,
  input  logic [$clog2(64/ACS_UNITS)-1:0] cycle,
  input  logic [ACS_UNITS-1:0] decision,
  input  logic                 write,
  input  logic [7:0]           write_addr,
  input  logic                 read,
  input  logic [7:0]           read_addr,
  output logic [63:0]          read_data
);

  localparam int PAIRS = ACS_UNITS / 2;
  localparam int CYCLES = 64 / ACS_UNITS;
  localparam int CYCLE_BITS = $clog2(CYCLES);

  function automatic int reverse(int value);
    int result;
    result = 0;
    for (int i = 0; i < CYCLE_BITS; i++)
      result = result | (((value >> i) & 1) << (CYCLE_BITS - 1 - i));
    return result;
  endfunction

  // decisions of a step, one slice per cycle, placed by target state
  logic [63:0] word;

  for (genvar slice = 0; slice < CYCLES; slice++) begin : g_slice
    logic                 gated_clk;
    logic [ACS_UNITS-1:0] held;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (active && (cycle == CYCLE_BITS'(slice))),
      .test_enable(scan_en),
      .rst_n      (1'b1),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      held <= decision;
    end

    for (genvar unit = 0; unit < ACS_UNITS; unit++) begin : g_unit
      localparam int STATE = 32 * (unit / PAIRS) + PAIRS * reverse(slice) + unit % PAIRS;

      assign word[STATE] = held[unit];
    end
  end

  // states 0 to 31 in the first macro, 32 to 63 in the second
  sram_2p_256x32 u_low (
    .clk       (clk),
    .write     (write),
    .write_addr(write_addr),
    .wdata     (word[31:0]),
    .read      (read),
    .read_addr (read_addr),
    .rdata     (read_data[31:0])
  );

  sram_2p_256x32 u_high (
    .clk       (clk),
    .write     (write),
    .write_addr(write_addr),
    .wdata     (word[63:32]),
    .read      (read),
    .read_addr (read_addr),
    .rdata     (read_data[63:32])
  );

endmodule
