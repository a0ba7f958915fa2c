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

  localparam int ROWS = 4;
  localparam int ROW_BITS = 29;
  localparam int TABLE_BITS = ROWS * ROW_BITS;
  localparam int CAPTURE_CYCLES = 4;

  // requests from ring_clk
  logic request_sync;
  logic stat_request_sync;

  sync_2ff u_sync_xfer_req (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (xfer_req),
    .q    (request_sync)
  );

  // resets high so that a request left over from before a reset is never taken for a new one
  sync_2ff #(
    .RESET_VALUE(1'b1)
  ) u_sync_stat_req (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (stat_req),
    .q    (stat_request_sync)
  );

  // table capture
  logic       capturing;
  logic [1:0] window;
  logic       capture_start;
  logic       commit;

  assign capture_start = request_sync && !capturing && !xfer_ack;
  assign commit = capturing && request_sync && window == 2'(CAPTURE_CYCLES - 1);

  // the request must stay high in every cycle of the window, so a ring reset during the capture withdraws it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capturing <= 1'b0;
      window <= '0;
    end else if (capture_start) begin
      capturing <= 1'b1;
      window <= '0;
    end else if (capturing) begin
      capturing <= request_sync && !commit;
      window <= window + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xfer_ack <= 1'b0;
    end else if (commit) begin
      xfer_ack <= 1'b1;
    end else if (!request_sync) begin
      xfer_ack <= 1'b0;
    end
  end

  // the reload request also tells the ring side to drop its status request, so it stays up until that was seen
  logic stat_armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reload_req <= 1'b1;
    end else if (commit && stat_armed) begin
      reload_req <= 1'b0;
    end
  end

  logic stage_clk;
  logic [TABLE_BITS-1:0] stage;

  clock_gate u_gate_stage (
    .clk        (clk),
    .enable     (capture_start),
    .test_enable(scan_en),
    .rst_n      (rst_n),
    .gated_clk  (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage <= xfer_table;
  end

  // packed bases of the staged table, summed into the pending table at the commit
  logic [ROWS-1:0]   stage_enable;
  logic [9:0]        stage_start [ROWS];
  logic [8:0]        stage_size [ROWS];
  logic [ROWS-1:0]   below [ROWS];
  logic              window_clk;
  logic [9*ROWS-1:0] base;
  logic [8:0]        total;

  always_comb begin
    for (int s = 0; s < ROWS; s++) begin
      stage_enable[s] = stage[ROW_BITS*s + 28];
      stage_start[s] = stage[ROW_BITS*s + 18 +: 10];
      stage_size[s] = stage[ROW_BITS*s + 9 +: 9];
    end
  end

  clock_gate u_gate_window (
    .clk        (clk),
    .enable     (capturing),
    .test_enable(scan_en),
    .rst_n      (rst_n),
    .gated_clk  (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int s = 0; s < ROWS; s++) begin
      for (int r = 0; r < ROWS; r++) begin
        below[s][r] <= r != s && stage_enable[r] && stage_start[r] < stage_start[s];
      end
    end
  end

  for (genvar s = 0; s < ROWS; s++) begin : g_base
    assign base[9*s +: 9] = (below[s][0] ? stage_size[0] : 9'd0) + (below[s][1] ? stage_size[1] : 9'd0) + (below[s][2] ? stage_size[2] : 9'd0) + (below[s][3] ? stage_size[3] : 9'd0);
  end

  assign total = (stage_enable[0] ? stage_size[0] : 9'd0) + (stage_enable[1] ? stage_size[1] : 9'd0) + (stage_enable[2] ? stage_size[2] : 9'd0) + (stage_enable[3] ? stage_size[3] : 9'd0);

  // pending table
  logic                  pending_clk;
  logic                  pending_valid;
  logic [TABLE_BITS-1:0] pending;
  logic [9*ROWS-1:0]     pending_base;
  logic [8:0]            pending_total;

  clock_gate u_gate_pending (
    .clk        (clk),
    .enable     (commit),
    .test_enable(scan_en),
    .rst_n      (rst_n),
    .gated_clk  (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending <= stage;
    pending_base <= base;
    pending_total <= total;
  end

  // applied table, loaded one edge after the boundary pulse is sampled
  logic                  apply_due;
  logic                  differs;
  logic                  apply;
  logic                  applied_clk;
  logic [TABLE_BITS-1:0] applied;
  logic [9*ROWS-1:0]     applied_base;
  logic [8:0]            applied_total;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_due <= 1'b0;
    end else begin
      apply_due <= cif_boundary && pending_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (commit) begin
      pending_valid <= 1'b1;
    end else if (apply_due) begin
      pending_valid <= 1'b0;
    end
  end

  // rows that are disabled in both tables do not count as a change
  always_comb begin
    differs = 1'b0;
    for (int s = 0; s < ROWS; s++) begin
      differs |= pending[ROW_BITS*s + 28] != applied[ROW_BITS*s + 28];
      differs |= pending[ROW_BITS*s + 28] && pending[ROW_BITS*s +: 28] != applied[ROW_BITS*s +: 28];
    end
  end

  assign apply = apply_due && pending_valid && differs;

  clock_gate u_gate_applied (
    .clk        (clk),
    .enable     (apply),
    .test_enable(scan_en),
    .rst_n      (rst_n),
    .gated_clk  (applied_clk)
  );

  always_ff @(posedge applied_clk or negedge rst_n) begin
    if (!rst_n) begin
      applied <= '0;
      applied_base <= '0;
      applied_total <= '0;
    end else begin
      applied <= pending;
      applied_base <= pending_base;
      applied_total <= pending_total;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tab_gen <= '0;
    end else if (apply) begin
      tab_gen <= tab_gen + 2'd1;
    end
  end

  always_comb begin
    for (int s = 0; s < ROWS; s++) begin
      tab_enable[s] = applied[ROW_BITS*s + 28];
      tab_start[10*s +: 10] = applied[ROW_BITS*s + 18 +: 10];
      tab_size[9*s +: 9] = applied[ROW_BITS*s + 9 +: 9];
      tab_form[2*s +: 2] = applied[ROW_BITS*s + 7 +: 2];
      tab_index[6*s +: 6] = applied[ROW_BITS*s + 1 +: 6];
      tab_route[s] = applied[ROW_BITS*s];
    end
  end

  assign tab_base = applied_base;
  assign tab_total = applied_total;

  // status counters
  logic        overflow_seen;
  logic [7:0]  framing_errors;
  logic [15:0] erased_cus;
  logic [15:0] msc_overruns;
  logic [15:0] rs_corrected;
  logic [15:0] rs_uncorrectable;
  logic [31:0] vit_steps;
  logic [31:0] vit_busy_cycles;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_seen <= 1'b0;
    end else if (fifo_overflow) begin
      overflow_seen <= 1'b1;
    end
  end

  logic       framing_enable;
  logic       framing_clk;

  assign framing_enable = ev_framing && framing_errors != '1;

  clock_gate u_gate_framing (
    .clk        (clk),
    .enable     (framing_enable),
    .test_enable(scan_en),
    .rst_n      (rst_n),
    .gated_clk  (framing_clk)
  );

  always_ff @(posedge framing_clk or negedge rst_n) begin
    if (!rst_n) begin
      framing_errors <= '0;
    end else begin
      framing_errors <= framing_errors + 8'd1;
    end
  end

  // 16-bit counters saturate
  logic [3:0]  short_event;
  logic [15:0] short_count [4];

  assign short_event = {ev_erased_cu, ev_overrun, ev_rs_corrected, ev_rs_uncorrectable};

  for (genvar k = 0; k < 4; k++) begin : g_short
    logic        enable;
    logic        count_clk;
    logic [15:0] count;

    assign enable = short_event[k] && count != '1;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (enable),
      .test_enable(scan_en),
      .rst_n      (rst_n),
      .gated_clk  (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count + 16'd1;
      end
    end

    assign short_count[k] = count;
  end

  assign erased_cus = short_count[3];
  assign msc_overruns = short_count[2];
  assign rs_corrected = short_count[1];
  assign rs_uncorrectable = short_count[0];

  // 32-bit counters wrap
  logic [1:0]  long_event;
  logic [31:0] long_count [2];

  assign long_event = {perf_step, perf_busy};

  for (genvar k = 0; k < 2; k++) begin : g_long
    logic        count_clk;
    logic [31:0] count;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (long_event[k]),
      .test_enable(scan_en),
      .rst_n      (rst_n),
      .gated_clk  (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign long_count[k] = count;
  end

  assign vit_steps = long_count[1];
  assign vit_busy_cycles = long_count[0];

  // status snapshot
  logic snapshot;
  logic hold_clk;

  assign snapshot = stat_armed && stat_request_sync && !stat_ack;

  // after a reset the request must be seen low once, since the ring side may still be finishing the exchange from before
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_armed <= 1'b0;
    end else if (!stat_request_sync) begin
      stat_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_ack <= 1'b0;
    end else if (snapshot) begin
      stat_ack <= 1'b1;
    end else if (!stat_request_sync) begin
      stat_ack <= 1'b0;
    end
  end

  // this gate stays shut in reset, because the holding register must not change while the ring side may still copy it
  clock_gate u_gate_hold (
    .clk        (clk),
    .enable     (snapshot),
    .test_enable(scan_en),
    .rst_n      (1'b1),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    stat_data <= {overflow_seen, tdi_muted, framing_errors, erased_cus, msc_overruns, rs_corrected, rs_uncorrectable, vit_steps, vit_busy_cycles};
  end

endmodule
