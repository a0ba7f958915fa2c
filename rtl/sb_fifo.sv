module sb_fifo (
  input  logic clk_demod,
  input  logic rst_demod_n,
  input  logic wr_ptr_rst_n,
  input  logic [31:0] sb_data,
  input  logic sb_valid,
  input  logic sb_cif_start,
  input  logic [9:0] sb_cu_index,
  input  logic clk_fec,
  input  logic rst_fec_n,
  input  logic rd_ptr_rst_n,
  input  logic scan_en,
  output logic rd_valid,
  input  logic rd_ready,
  output logic [42:0] rd_data,
  output logic demod_in_reset,
  output logic overflow
);

  // stub until the unit is written
  assign rd_valid = '0;
  assign rd_data = '0;
  assign demod_in_reset = '0;
  assign overflow = '0;

endmodule
