module ts_out (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic [7:0] in_data,
  input  logic in_start,
  input  logic in_error,
  output logic [7:0] ts_data,
  output logic ts_valid,
  output logic ts_start,
  output logic ts_error
);

  // stub until the unit is written
  assign ts_data = '0;
  assign ts_valid = '0;
  assign ts_start = '0;
  assign ts_error = '0;

endmodule
