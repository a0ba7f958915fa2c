module descramble (
  input  logic clk,
  input  logic rst_n,
  input  logic bit_valid,
  input  logic bit_value,
  input  logic bit_first,
  input  logic bit_last,
  input  logic [1:0] bit_subch,
  input  logic bit_route,
  input  logic [1:0] bit_gen,
  output logic byte_valid,
  output logic [7:0] byte_data,
  output logic byte_first,
  output logic byte_last,
  output logic [1:0] byte_subch,
  output logic byte_route,
  output logic [1:0] byte_gen
);

  // stub until the unit is written
  assign byte_valid = '0;
  assign byte_data = '0;
  assign byte_first = '0;
  assign byte_last = '0;
  assign byte_subch = '0;
  assign byte_route = '0;
  assign byte_gen = '0;

endmodule
