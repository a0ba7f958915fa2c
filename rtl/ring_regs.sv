module ring_regs (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic ring_in,
  input  logic ring_strobe,
  output logic ring_out,
  output logic xfer_req,
  output logic [115:0] xfer_table,
  input  logic xfer_ack,
  input  logic reload_req,
  output logic stat_req,
  input  logic stat_ack,
  input  logic [137:0] stat_data
);

  // stub until the unit is written
  assign ring_out = '0;
  assign xfer_req = '0;
  assign xfer_table = '0;
  assign stat_req = '0;

endmodule
