module rs_decoder (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic in_valid,
  input  logic [7:0] in_data,
  input  logic in_start,
  output logic out_valid,
  output logic [7:0] out_data,
  output logic out_start,
  output logic out_error,
  output logic ev_corrected,
  output logic ev_uncorrectable
);

  // stub until the unit is written
  assign out_valid = '0;
  assign out_data = '0;
  assign out_start = '0;
  assign out_error = '0;
  assign ev_corrected = '0;
  assign ev_uncorrectable = '0;

endmodule
