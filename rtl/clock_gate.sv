module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic rst_n,
  output logic gated_clk
);

  logic gate;

  // the gate stays open in reset, so that registers behind it see clock edges
  // while their reset is low and start known in simulation from any state
  assign gate = enable | ~rst_n;

  sg13g2_slgcp_1 u_cell (
    .GCLK(gated_clk),
    .GATE(gate),
    .CLK (clk),
    .SCE (test_enable)
  );

endmodule
