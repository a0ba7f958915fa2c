module msc_out (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic byte_valid,
  input  logic [7:0] byte_data,
  input  logic [1:0] byte_subch,
  output logic [7:0] msc_data,
  output logic msc_valid,
  output logic [1:0] msc_tag,
  input  logic msc_ready,
  output logic ev_overrun
);

  // stub until the unit is written
  assign msc_data = '0;
  assign msc_valid = '0;
  assign msc_tag = '0;
  assign ev_overrun = '0;

endmodule
