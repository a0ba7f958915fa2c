module baguala_fec #(
  parameter int ACS_UNITS = 16
) (
  // demodulator side
  input  logic        clk_demod,
  input  logic        demod_rst_n,
  input  logic [31:0] sb_data,
  input  logic        sb_valid,
  input  logic        sb_cif_start,
  input  logic [9:0]  sb_cu_index,

  // decoder clock and reset
  input  logic        clk_fec,
  input  logic        fec_rst_n,

  // audio and data bytes
  output logic [7:0]  msc_data,
  output logic        msc_valid,
  output logic [1:0]  msc_tag,
  input  logic        msc_ready,

  // transport stream
  output logic [7:0]  ts_data,
  output logic        ts_valid,
  output logic        ts_start,
  output logic        ts_error,

  // register ring
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in,
  input  logic        ring_strobe,
  output logic        ring_out,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  // resets
  logic rst_demod_n;
  logic rst_fec_n;
  logic rst_ring_n;
  logic fifo_wr_rst_n;
  logic fifo_rd_rst_n;
  logic both_in_reset_n;

  reset_sync u_rst_demod (
    .clk      (clk_demod),
    .rst_in_n (demod_rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_demod_n)
  );

  reset_sync u_rst_fec (
    .clk      (clk_fec),
    .rst_in_n (fec_rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_fec_n)
  );

  reset_sync u_rst_ring (
    .clk      (ring_clk),
    .rst_in_n (ring_rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_ring_n)
  );

  // fifo pointers clear only while both sides are in reset, so one side never sees the other's pointer jump
  assign both_in_reset_n = demod_rst_n | fec_rst_n;

  reset_sync u_rst_fifo_wr (
    .clk      (clk_demod),
    .rst_in_n (both_in_reset_n),
    .test_mode(test_mode),
    .rst_out_n(fifo_wr_rst_n)
  );

  reset_sync u_rst_fifo_rd (
    .clk      (clk_fec),
    .rst_in_n (both_in_reset_n),
    .test_mode(test_mode),
    .rst_out_n(fifo_rd_rst_n)
  );

  // applied subchannel table
  logic [3:0]   tab_enable;
  logic [39:0]  tab_start;
  logic [35:0]  tab_size;
  logic [7:0]   tab_form;
  logic [23:0]  tab_index;
  logic [3:0]   tab_route;
  logic [35:0]  tab_base;
  logic [8:0]   tab_total;
  logic [1:0]   tab_gen;

  // status events
  logic         fifo_overflow;
  logic         ev_framing;
  logic         ev_erased_cu;
  logic         tdi_muted;
  logic         ev_overrun;
  logic         ev_rs_corrected;
  logic         ev_rs_uncorrectable;
  logic         perf_step;
  logic         perf_busy;

  // ring crossing
  logic         xfer_req;
  logic [115:0] xfer_table;
  logic         xfer_ack;
  logic         reload_req;
  logic         stat_req;
  logic         stat_ack;
  logic [137:0] stat_data;

  // input fifo
  logic         fifo_valid;
  logic         fifo_ready;
  logic [42:0]  fifo_data;
  logic         demod_in_reset;

  sb_fifo u_sb_fifo (
    .clk_demod     (clk_demod),
    .rst_demod_n   (rst_demod_n),
    .wr_ptr_rst_n  (fifo_wr_rst_n),
    .sb_data       (sb_data),
    .sb_valid      (sb_valid),
    .sb_cif_start  (sb_cif_start),
    .sb_cu_index   (sb_cu_index),
    .clk_fec       (clk_fec),
    .rst_fec_n     (rst_fec_n),
    .rd_ptr_rst_n  (fifo_rd_rst_n),
    .scan_en       (scan_en),
    .rd_valid      (fifo_valid),
    .rd_ready      (fifo_ready),
    .rd_data       (fifo_data),
    .demod_in_reset(demod_in_reset),
    .overflow      (fifo_overflow)
  );

  // cu selection and packing
  logic         cif_boundary;
  logic         fw_valid;
  logic         fw_ready;
  logic [31:0]  fw_data;
  logic         fw_cu_bad;
  logic         fw_cif_first;
  logic         fw_cif_last;
  logic         fw_restart;
  logic [1:0]   fw_gen;

  cu_filter u_cu_filter (
    .clk           (clk_fec),
    .rst_n         (rst_fec_n),
    .fifo_valid    (fifo_valid),
    .fifo_ready    (fifo_ready),
    .fifo_data     (fifo_data),
    .demod_in_reset(demod_in_reset),
    .tab_enable    (tab_enable),
    .tab_start     (tab_start),
    .tab_size      (tab_size),
    .tab_base      (tab_base),
    .tab_total     (tab_total),
    .tab_gen       (tab_gen),
    .cif_boundary  (cif_boundary),
    .fw_valid      (fw_valid),
    .fw_ready      (fw_ready),
    .fw_data       (fw_data),
    .fw_cu_bad     (fw_cu_bad),
    .fw_cif_first  (fw_cif_first),
    .fw_cif_last   (fw_cif_last),
    .fw_restart    (fw_restart),
    .fw_gen        (fw_gen),
    .ev_framing    (ev_framing),
    .ev_erased_cu  (ev_erased_cu)
  );

  // time deinterleaver
  logic         ti_group_valid;
  logic         ti_restart;
  logic         ti_cif_first;
  logic         ti_cif_last;
  logic [1:0]   ti_gen;
  logic [3:0]   ti_col_sel;
  logic [63:0]  ti_col_data;
  logic         ti_group_done;

  tdi_transpose_in u_tdi_transpose_in (
    .clk           (clk_fec),
    .rst_n         (rst_fec_n),
    .scan_en       (scan_en),
    .fw_valid      (fw_valid),
    .fw_ready      (fw_ready),
    .fw_data       (fw_data),
    .fw_cu_bad     (fw_cu_bad),
    .fw_cif_first  (fw_cif_first),
    .fw_cif_last   (fw_cif_last),
    .fw_restart    (fw_restart),
    .fw_gen        (fw_gen),
    .group_valid   (ti_group_valid),
    .group_restart (ti_restart),
    .group_cif_first(ti_cif_first),
    .group_cif_last(ti_cif_last),
    .group_gen     (ti_gen),
    .col_sel       (ti_col_sel),
    .col_data      (ti_col_data),
    .group_done    (ti_group_done)
  );

  logic [4:0]   bank_req;
  logic         bank_write;
  logic [10:0]  bank_addr;
  logic [63:0]  bank_wdata;
  logic [319:0] bank_rdata;

  logic         to_col_valid;
  logic [3:0]   to_col_sel;
  logic [63:0]  to_col_data;
  logic         to_group_last_col;
  logic         to_cif_first;
  logic         to_cif_last;
  logic [1:0]   to_gen;
  logic         to_ready;

  tdi_ctrl u_tdi_ctrl (
    .clk           (clk_fec),
    .rst_n         (rst_fec_n),
    .group_valid   (ti_group_valid),
    .group_restart (ti_restart),
    .group_cif_first(ti_cif_first),
    .group_cif_last(ti_cif_last),
    .group_gen     (ti_gen),
    .col_sel       (ti_col_sel),
    .col_data      (ti_col_data),
    .group_done    (ti_group_done),
    .bank_req      (bank_req),
    .bank_write    (bank_write),
    .bank_addr     (bank_addr),
    .bank_wdata    (bank_wdata),
    .bank_rdata    (bank_rdata),
    .out_col_valid (to_col_valid),
    .out_col_sel   (to_col_sel),
    .out_col_data  (to_col_data),
    .out_last_col  (to_group_last_col),
    .out_cif_first (to_cif_first),
    .out_cif_last  (to_cif_last),
    .out_gen       (to_gen),
    .out_ready     (to_ready),
    .muted         (tdi_muted)
  );

  for (genvar bank = 0; bank < 5; bank++) begin : g_bank
    tdi_bank u_tdi_bank (
      .clk  (clk_fec),
      .rst_n(rst_fec_n),
      .req  (bank_req[bank]),
      .write(bank_write),
      .addr (bank_addr),
      .wdata(bank_wdata),
      .rdata(bank_rdata[64*bank +: 64])
    );
  end

  logic         dr_valid;
  logic         dr_ready;
  logic [63:0]  dr_data;
  logic         dr_cif_first;
  logic         dr_cif_last;
  logic [1:0]   dr_gen;

  tdi_transpose_out u_tdi_transpose_out (
    .clk          (clk_fec),
    .rst_n        (rst_fec_n),
    .scan_en      (scan_en),
    .col_valid    (to_col_valid),
    .col_sel      (to_col_sel),
    .col_data     (to_col_data),
    .last_col     (to_group_last_col),
    .cif_first    (to_cif_first),
    .cif_last     (to_cif_last),
    .gen          (to_gen),
    .col_ready    (to_ready),
    .row_valid    (dr_valid),
    .row_ready    (dr_ready),
    .row_data     (dr_data),
    .row_cif_first(dr_cif_first),
    .row_cif_last (dr_cif_last),
    .row_gen      (dr_gen)
  );

  // depuncturer
  logic         restart_taken;
  logic         dp_valid;
  logic         dp_ready;
  logic [15:0]  dp_soft;
  logic         dp_first;
  logic         dp_last;
  logic [1:0]   dp_subch;
  logic         dp_route;
  logic [1:0]   dp_gen;

  // the table of a new generation is kept from the word that restarts the deinterleaver
  assign restart_taken = fw_valid & fw_ready & fw_cif_first & fw_restart;

  depuncture u_depuncture (
    .clk          (clk_fec),
    .rst_n        (rst_fec_n),
    .scan_en      (scan_en),
    .row_valid    (dr_valid),
    .row_ready    (dr_ready),
    .row_data     (dr_data),
    .row_cif_first(dr_cif_first),
    .row_cif_last (dr_cif_last),
    .row_gen      (dr_gen),
    .restart      (restart_taken),
    .restart_gen  (fw_gen),
    .tab_enable   (tab_enable),
    .tab_size     (tab_size),
    .tab_form     (tab_form),
    .tab_index    (tab_index),
    .tab_route    (tab_route),
    .tab_base     (tab_base),
    .tab_total    (tab_total),
    .step_valid   (dp_valid),
    .step_ready   (dp_ready),
    .step_soft    (dp_soft),
    .step_first   (dp_first),
    .step_last    (dp_last),
    .step_subch   (dp_subch),
    .step_route   (dp_route),
    .step_gen     (dp_gen)
  );

  // viterbi decoder
  logic         vd_valid;
  logic         vd_bit;
  logic         vd_first;
  logic         vd_last;
  logic [1:0]   vd_subch;
  logic         vd_route;
  logic [1:0]   vd_gen;

  vit_decoder #(
    .ACS_UNITS(ACS_UNITS)
  ) u_vit_decoder (
    .clk       (clk_fec),
    .rst_n     (rst_fec_n),
    .scan_en   (scan_en),
    .step_valid(dp_valid),
    .step_ready(dp_ready),
    .step_soft (dp_soft),
    .step_first(dp_first),
    .step_last (dp_last),
    .step_subch(dp_subch),
    .step_route(dp_route),
    .step_gen  (dp_gen),
    .bit_valid (vd_valid),
    .bit_value (vd_bit),
    .bit_first (vd_first),
    .bit_last  (vd_last),
    .bit_subch (vd_subch),
    .bit_route (vd_route),
    .bit_gen   (vd_gen),
    .perf_step (perf_step),
    .perf_busy (perf_busy)
  );

  // energy dispersal
  logic         db_valid;
  logic [7:0]   db_data;
  logic         db_first;
  logic         db_last;
  logic [1:0]   db_subch;
  logic         db_route;
  logic [1:0]   db_gen;

  descramble u_descramble (
    .clk       (clk_fec),
    .rst_n     (rst_fec_n),
    .bit_valid (vd_valid),
    .bit_value (vd_bit),
    .bit_first (vd_first),
    .bit_last  (vd_last),
    .bit_subch (vd_subch),
    .bit_route (vd_route),
    .bit_gen   (vd_gen),
    .byte_valid(db_valid),
    .byte_data (db_data),
    .byte_first(db_first),
    .byte_last (db_last),
    .byte_subch(db_subch),
    .byte_route(db_route),
    .byte_gen  (db_gen)
  );

  // audio and data output
  // 64 bytes cover 1,500 cycles of msc_ready low up to 16 units, 32 units deliver twice as fast
  msc_out #(
    .DEPTH(ACS_UNITS > 16 ? 128 : 64)
  ) u_msc_out (
    .clk       (clk_fec),
    .rst_n     (rst_fec_n),
    .scan_en   (scan_en),
    .byte_valid(db_valid & ~db_route),
    .byte_data (db_data),
    .byte_subch(db_subch),
    .msc_data  (msc_data),
    .msc_valid (msc_valid),
    .msc_tag   (msc_tag),
    .msc_ready (msc_ready),
    .ev_overrun(ev_overrun)
  );

  // transport stream path
  logic         fd_valid;
  logic [7:0]   fd_data;
  logic         fd_start;

  forney_deint u_forney_deint (
    .clk       (clk_fec),
    .rst_n     (rst_fec_n),
    .byte_valid(db_valid & db_route),
    .byte_data (db_data),
    .byte_gen  (db_gen),
    .out_valid (fd_valid),
    .out_data  (fd_data),
    .out_start (fd_start)
  );

  logic         rs_valid;
  logic [7:0]   rs_data;
  logic         rs_start;
  logic         rs_error;

  rs_decoder u_rs_decoder (
    .clk              (clk_fec),
    .rst_n            (rst_fec_n),
    .scan_en          (scan_en),
    .in_valid         (fd_valid),
    .in_data          (fd_data),
    .in_start         (fd_start),
    .out_valid        (rs_valid),
    .out_data         (rs_data),
    .out_start        (rs_start),
    .out_error        (rs_error),
    .ev_corrected     (ev_rs_corrected),
    .ev_uncorrectable (ev_rs_uncorrectable)
  );

  ts_out u_ts_out (
    .clk      (clk_fec),
    .rst_n    (rst_fec_n),
    .in_valid (rs_valid),
    .in_data  (rs_data),
    .in_start (rs_start),
    .in_error (rs_error),
    .ts_data  (ts_data),
    .ts_valid (ts_valid),
    .ts_start (ts_start),
    .ts_error (ts_error)
  );

  // configuration and status
  cfg_sync u_cfg_sync (
    .clk                (clk_fec),
    .rst_n              (rst_fec_n),
    .scan_en            (scan_en),
    .xfer_req           (xfer_req),
    .xfer_table         (xfer_table),
    .xfer_ack           (xfer_ack),
    .reload_req         (reload_req),
    .stat_req           (stat_req),
    .stat_ack           (stat_ack),
    .stat_data          (stat_data),
    .cif_boundary       (cif_boundary),
    .tab_enable         (tab_enable),
    .tab_start          (tab_start),
    .tab_size           (tab_size),
    .tab_form           (tab_form),
    .tab_index          (tab_index),
    .tab_route          (tab_route),
    .tab_base           (tab_base),
    .tab_total          (tab_total),
    .tab_gen            (tab_gen),
    .fifo_overflow      (fifo_overflow),
    .tdi_muted          (tdi_muted),
    .ev_framing         (ev_framing),
    .ev_erased_cu       (ev_erased_cu),
    .ev_overrun         (ev_overrun),
    .ev_rs_corrected    (ev_rs_corrected),
    .ev_rs_uncorrectable(ev_rs_uncorrectable),
    .perf_step          (perf_step),
    .perf_busy          (perf_busy)
  );

  ring_regs u_ring_regs (
    .clk        (ring_clk),
    .rst_n      (rst_ring_n),
    .scan_en    (scan_en),
    .ring_in    (ring_in),
    .ring_strobe(ring_strobe),
    .ring_out   (ring_out),
    .xfer_req   (xfer_req),
    .xfer_table (xfer_table),
    .xfer_ack   (xfer_ack),
    .reload_req (reload_req),
    .stat_req   (stat_req),
    .stat_ack   (stat_ack),
    .stat_data  (stat_data)
  );

  // chains are stitched in the layout flow
  assign scan_out = 10'd0;

endmodule
