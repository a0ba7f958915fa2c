module tdi_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic group_valid,
  input  logic group_restart,
  input  logic group_cif_first,
  input  logic group_cif_last,
  input  logic [1:0] group_gen,
  output logic [3:0] col_sel,
  input  logic [63:0] col_data,
  output logic group_done,
  output logic [4:0] bank_req,
  output logic bank_write,
  output logic [10:0] bank_addr,
  output logic [63:0] bank_wdata,
  input  logic [319:0] bank_rdata,
  output logic out_col_valid,
  output logic [3:0] out_col_sel,
  output logic [63:0] out_col_data,
  output logic out_last_col,
  output logic out_cif_first,
  output logic out_cif_last,
  output logic [1:0] out_gen,
  input  logic out_ready,
  output logic muted
);

  // stub until the unit is written
  assign col_sel = '0;
  assign group_done = '0;
  assign bank_req = '0;
  assign bank_write = '0;
  assign bank_addr = '0;
  assign bank_wdata = '0;
  assign out_col_valid = '0;
  assign out_col_sel = '0;
  assign out_col_data = '0;
  assign out_last_col = '0;
  assign out_cif_first = '0;
  assign out_cif_last = '0;
  assign out_gen = '0;
  assign muted = '0;

endmodule
