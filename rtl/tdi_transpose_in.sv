module tdi_transpose_in (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic fw_valid,
  output logic fw_ready,
  input  logic [31:0] fw_data,
  input  logic fw_cu_bad,
  input  logic fw_cif_first,
  input  logic fw_cif_last,
  input  logic fw_restart,
  input  logic [1:0] fw_gen,
  output logic group_valid,
  output logic group_restart,
  output logic group_cif_first,
  output logic group_cif_last,
  output logic [1:0] group_gen,
  input  logic [3:0] col_sel,
  output logic [63:0] col_data,
  input  logic group_done
);

  // stub until the unit is written
  assign fw_ready = '0;
  assign group_valid = '0;
  assign group_restart = '0;
  assign group_cif_first = '0;
  assign group_cif_last = '0;
  assign group_gen = '0;
  assign col_data = '0;

endmodule
