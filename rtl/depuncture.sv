module depuncture (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic row_valid,
  output logic row_ready,
  input  logic [63:0] row_data,
  input  logic row_cif_first,
  input  logic row_cif_last,
  input  logic [1:0] row_gen,
  input  logic [3:0] tab_enable,
  input  logic [35:0] tab_size,
  input  logic [7:0] tab_form,
  input  logic [23:0] tab_index,
  input  logic [3:0] tab_route,
  input  logic [35:0] tab_base,
  input  logic [8:0] tab_total,
  output logic step_valid,
  input  logic step_ready,
  output logic [15:0] step_soft,
  output logic step_first,
  output logic step_last,
  output logic [1:0] step_subch,
  output logic step_route,
  output logic [1:0] step_gen
);

  // stub until the unit is written
  assign row_ready = '0;
  assign step_valid = '0;
  assign step_soft = '0;
  assign step_first = '0;
  assign step_last = '0;
  assign step_subch = '0;
  assign step_route = '0;
  assign step_gen = '0;

endmodule
