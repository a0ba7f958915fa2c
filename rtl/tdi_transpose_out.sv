module tdi_transpose_out (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic col_valid,
  input  logic [3:0] col_sel,
  input  logic [63:0] col_data,
  input  logic last_col,
  input  logic cif_first,
  input  logic cif_last,
  input  logic [1:0] gen,
  output logic col_ready,
  output logic row_valid,
  input  logic row_ready,
  output logic [63:0] row_data,
  output logic row_cif_first,
  output logic row_cif_last,
  output logic [1:0] row_gen
);

  // stub until the unit is written
  assign col_ready = '0;
  assign row_valid = '0;
  assign row_data = '0;
  assign row_cif_first = '0;
  assign row_cif_last = '0;
  assign row_gen = '0;

endmodule
