module cfg_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic xfer_req,
  input  logic [115:0] xfer_table,
  output logic xfer_ack,
  output logic reload_req,
  input  logic stat_req,
  output logic stat_ack,
  output logic [137:0] stat_data,
  input  logic cif_boundary,
  output logic [3:0] tab_enable,
  output logic [39:0] tab_start,
  output logic [35:0] tab_size,
  output logic [7:0] tab_form,
  output logic [23:0] tab_index,
  output logic [3:0] tab_route,
  output logic [35:0] tab_base,
  output logic [8:0] tab_total,
  output logic [1:0] tab_gen,
  input  logic fifo_overflow,
  input  logic tdi_muted,
  input  logic ev_framing,
  input  logic ev_erased_cu,
  input  logic ev_overrun,
  input  logic ev_rs_corrected,
  input  logic ev_rs_uncorrectable,
  input  logic perf_step,
  input  logic perf_busy
);

  // stub until the unit is written
  assign xfer_ack = '0;
  assign reload_req = '0;
  assign stat_ack = '0;
  assign stat_data = '0;
  assign tab_enable = '0;
  assign tab_start = '0;
  assign tab_size = '0;
  assign tab_form = '0;
  assign tab_index = '0;
  assign tab_route = '0;
  assign tab_base = '0;
  assign tab_total = '0;
  assign tab_gen = '0;

endmodule
