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

  localparam int ROWS = 4;
  localparam int ROW_BITS = 29;
  localparam int TABLE_BITS = ROWS * ROW_BITS;
  localparam int STATUS_BITS = 138;
  localparam int SEGMENT_BITS = 256;
  localparam int CU_COUNT = 864;
  localparam int CU_BUDGET = 336;

  // acknowledges from clk_fec
  logic xfer_ack_sync;
  logic reload_sync;
  logic stat_ack_sync;

  sync_2ff u_sync_xfer_ack (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (xfer_ack),
    .q    (xfer_ack_sync)
  );

  sync_2ff u_sync_reload (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (reload_req),
    .q    (reload_sync)
  );

  sync_2ff u_sync_stat_ack (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (stat_ack),
    .q    (stat_ack_sync)
  );

  // offered table, row s of the segment at bit 255 - 29s down
  logic [TABLE_BITS-1:0] offered;
  logic [SEGMENT_BITS-1:0] segment;

  always_comb begin
    for (int s = 0; s < ROWS; s++) begin
      offered[ROW_BITS*s +: ROW_BITS] = segment[SEGMENT_BITS-1-ROW_BITS*s -: ROW_BITS];
    end
  end

  // row rules
  logic [ROWS-1:0] row_enable;
  logic [ROWS-1:0] row_route;
  logic [ROWS-1:0] row_valid;
  logic [10:0]     row_end [ROWS];
  logic [9:0]      row_start [ROWS];
  logic [8:0]      row_size [ROWS];

  for (genvar s = 0; s < ROWS; s++) begin : g_row
    logic [ROW_BITS-1:0] field;
    logic [8:0] size;
    logic [1:0] form;
    logic [5:0] index;
    logic [1:0] level;
    logic [8:0] uep_size;
    logic       multiple_3;
    logic       multiple_5;
    logic       multiple_7;
    logic       multiple_9;
    logic       multiple_27;
    logic       eep_a_fits;
    logic       eep_b_fits;
    logic       size_fits;

    assign field = offered[ROW_BITS*s +: ROW_BITS];
    assign row_enable[s] = field[28];
    assign row_start[s] = field[27:18];
    assign size = field[17:9];
    assign row_size[s] = size;
    assign form = field[8:7];
    assign index = field[6:1];
    assign row_route[s] = field[0];
    assign level = index[1:0];
    assign row_end[s] = {1'b0, row_start[s]} + {2'b0, size};

    uep_size_rom u_uep_size (
      .index(index),
      .size (uep_size)
    );

    assign multiple_3 = is_multiple_3(size);
    assign multiple_5 = is_multiple_5(size);
    assign multiple_7 = is_multiple_7(size);
    assign multiple_9 = is_multiple_9(size);
    assign multiple_27 = is_multiple_27(size);

    // eep-a steps 12, 8, 6, 4 and eep-b steps 27, 21, 18, 15 by level
    assign eep_a_fits = level == 2'd0 ? multiple_3 && size[1:0] == 2'd0 :
                        level == 2'd1 ? size[2:0] == 3'd0 :
                        level == 2'd2 ? multiple_3 && !size[0] :
                        size[1:0] == 2'd0;

    assign eep_b_fits = level == 2'd0 ? multiple_27 :
                        level == 2'd1 ? multiple_3 && multiple_7 :
                        level == 2'd2 ? multiple_9 && !size[0] :
                        multiple_3 && multiple_5;

    assign size_fits = form == 2'd0 ? size == uep_size :
                       form == 2'd1 ? index[5:2] == 4'd0 && eep_a_fits :
                       form == 2'd2 ? index[5:2] == 4'd0 && eep_b_fits :
                       1'b0;

    assign row_valid[s] = !row_enable[s] || (size != 9'd0 && row_end[s] <= 11'(CU_COUNT) && size_fits);
  end

  // table rules
  logic        overlap;
  logic [10:0] total;
  logic        routes_fit;
  logic        table_valid;

  always_comb begin
    overlap = 1'b0;
    for (int i = 0; i < ROWS; i++) begin
      for (int j = 0; j < ROWS; j++) begin
        if (j > i) begin
          overlap |= row_enable[i] && row_enable[j] && {1'b0, row_start[i]} < row_end[j] && {1'b0, row_start[j]} < row_end[i];
        end
      end
    end
  end

  always_comb begin
    total = '0;
    for (int s = 0; s < ROWS; s++) begin
      total += row_enable[s] ? {2'b0, row_size[s]} : 11'd0;
    end
  end

  assign routes_fit = ((row_enable & row_route) & ((row_enable & row_route) - 4'd1)) == 4'd0;
  assign table_valid = &row_valid && !overlap && total <= 11'(CU_BUDGET) && routes_fit;

  // strobe and transfer
  logic busy;
  logic check;
  logic accept;
  logic request_next;
  logic table_error;
  logic table_error_next;

  assign busy = xfer_req || xfer_ack_sync;
  assign check = ring_strobe && !busy;
  assign accept = check && table_valid;
  assign table_error_next = check ? !table_valid : table_error;

  always_comb begin
    request_next = xfer_req;
    if (xfer_req && xfer_ack_sync) begin
      request_next = 1'b0;
    end else if (!busy && (accept || reload_sync)) begin
      request_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xfer_req <= 1'b0;
      table_error <= 1'b0;
    end else begin
      xfer_req <= request_next;
      table_error <= table_error_next;
    end
  end

  // configuration registers
  logic config_clk;
  logic [TABLE_BITS-1:0] config_table;

  clock_gate u_gate_config (
    .clk        (clk),
    .enable     (accept),
    .test_enable(scan_en),
    .rst_n      (rst_n),
    .gated_clk  (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      config_table <= '0;
    end else begin
      config_table <= offered;
    end
  end

  assign xfer_table = config_table;

  // status snapshot
  logic status_capture;
  logic status_clk;
  logic [STATUS_BITS-1:0] status_copy;

  assign status_capture = stat_req && stat_ack_sync;

  // a reload means clk_fec was reset, so the request is dropped to let cfg_sync see it low before it answers again
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_req <= 1'b0;
    end else begin
      stat_req <= !(stat_ack_sync || reload_sync);
    end
  end

  clock_gate u_gate_status (
    .clk        (clk),
    .enable     (status_capture),
    .test_enable(scan_en),
    .rst_n      (rst_n),
    .gated_clk  (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_copy <= '0;
    end else begin
      status_copy <= stat_data;
    end
  end

  // segment
  logic [TABLE_BITS-1:0] config_next;
  logic [SEGMENT_BITS-1:0] readback;

  assign config_next = accept ? offered : config_table;

  always_comb begin
    for (int s = 0; s < ROWS; s++) begin
      readback[SEGMENT_BITS-1-ROW_BITS*s -: ROW_BITS] = config_next[ROW_BITS*s +: ROW_BITS];
    end
    readback[STATUS_BITS+1] = request_next || xfer_ack_sync;
    readback[STATUS_BITS] = table_error_next;
    readback[STATUS_BITS-1:0] = status_copy;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment <= '0;
    end else if (ring_strobe) begin
      segment <= readback;
    end else begin
      segment <= {segment[SEGMENT_BITS-2:0], ring_in};
    end
  end

  assign ring_out = segment[SEGMENT_BITS-1];

  // residues of a 9-bit size, each bit weighted by its power of two modulo the divisor
  function automatic logic is_multiple_3(input logic [8:0] value);
    logic [3:0] residue;
    residue = 4'(value[0]) + 4'(value[2]) + 4'(value[4]) + 4'(value[6]) + 4'(value[8]);
    residue += 4'({value[1], 1'b0}) + 4'({value[3], 1'b0}) + 4'({value[5], 1'b0}) + 4'({value[7], 1'b0});
    return residue == 4'd0 || residue == 4'd3 || residue == 4'd6 || residue == 4'd9 || residue == 4'd12;
  endfunction

  function automatic logic is_multiple_5(input logic [8:0] value);
    logic [4:0] residue;
    residue = 5'(value[3:0]) + 5'(value[7:4]) + 5'(value[8]);
    return residue == 5'd0 || residue == 5'd5 || residue == 5'd10 || residue == 5'd15 || residue == 5'd20 || residue == 5'd25 || residue == 5'd30;
  endfunction

  function automatic logic is_multiple_7(input logic [8:0] value);
    logic [4:0] residue;
    residue = 5'(value[2:0]) + 5'(value[5:3]) + 5'(value[8:6]);
    return residue == 5'd0 || residue == 5'd7 || residue == 5'd14 || residue == 5'd21;
  endfunction

  function automatic logic is_multiple_9(input logic [8:0] value);
    logic [5:0] residue;
    residue = 6'(value[3:0]) + (value[4] ? 6'd7 : 6'd0) + (value[5] ? 6'd5 : 6'd0) + 6'(value[8:6]);
    return residue == 6'd0 || residue == 6'd9 || residue == 6'd18 || residue == 6'd27;
  endfunction

  function automatic logic is_multiple_27(input logic [8:0] value);
    logic [6:0] residue;
    residue = 7'(value[4:0]) + (value[5] ? 7'd5 : 7'd0) + (value[6] ? 7'd10 : 7'd0) + (value[7] ? 7'd20 : 7'd0) + (value[8] ? 7'd13 : 7'd0);
    return residue == 7'd0 || residue == 7'd27 || residue == 7'd54;
  endfunction

endmodule
