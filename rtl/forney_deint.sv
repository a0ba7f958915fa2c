module forney_deint (
  input  logic clk,
  input  logic rst_n,
  input  logic byte_valid,
  input  logic [7:0] byte_data,
  input  logic [1:0] byte_gen,
  output logic out_valid,
  output logic [7:0] out_data,
  output logic out_start
);

  // stub until the unit is written
  assign out_valid = '0;
  assign out_data = '0;
  assign out_start = '0;

endmodule
