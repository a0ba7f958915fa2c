module vit_decoder #(
  parameter int ACS_UNITS = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic step_valid,
  output logic step_ready,
  input  logic [15:0] step_soft,
  input  logic step_first,
  input  logic step_last,
  input  logic [1:0] step_subch,
  input  logic step_route,
  input  logic [1:0] step_gen,
  output logic bit_valid,
  output logic bit_value,
  output logic bit_first,
  output logic bit_last,
  output logic [1:0] bit_subch,
  output logic bit_route,
  output logic [1:0] bit_gen,
  output logic perf_step,
  output logic perf_busy
);

  // stub until the unit is written
  assign step_ready = '0;
  assign bit_valid = '0;
  assign bit_value = '0;
  assign bit_first = '0;
  assign bit_last = '0;
  assign bit_subch = '0;
  assign bit_route = '0;
  assign bit_gen = '0;
  assign perf_step = '0;
  assign perf_busy = '0;

endmodule
