module cu_filter (
  input  logic clk,
  input  logic rst_n,
  input  logic fifo_valid,
  output logic fifo_ready,
  input  logic [42:0] fifo_data,
  input  logic demod_in_reset,
  input  logic [3:0] tab_enable,
  input  logic [39:0] tab_start,
  input  logic [35:0] tab_size,
  input  logic [35:0] tab_base,
  input  logic [8:0] tab_total,
  input  logic [1:0] tab_gen,
  output logic cif_boundary,
  output logic fw_valid,
  input  logic fw_ready,
  output logic [31:0] fw_data,
  output logic fw_cu_bad,
  output logic fw_cif_first,
  output logic fw_cif_last,
  output logic fw_restart,
  output logic [1:0] fw_gen,
  output logic ev_framing,
  output logic ev_erased_cu
);

  // stub until the unit is written
  assign fifo_ready = '0;
  assign cif_boundary = '0;
  assign fw_valid = '0;
  assign fw_data = '0;
  assign fw_cu_bad = '0;
  assign fw_cif_first = '0;
  assign fw_cif_last = '0;
  assign fw_restart = '0;
  assign fw_gen = '0;
  assign ev_framing = '0;
  assign ev_erased_cu = '0;

endmodule
