module tdi_bank (
  input  logic clk,
  input  logic rst_n,
  input  logic req,
  input  logic write,
  input  logic [10:0] addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // stub until the unit is written
  assign rdata = '0;

endmodule
