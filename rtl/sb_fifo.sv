module sb_fifo (
  input  logic clk_demod,
  input  logic rst_demod_n,
  input  logic wr_ptr_rst_n,
  input  logic [31:0] sb_data,
  input  logic sb_valid,
  input  logic sb_cif_start,
  input  logic [9:0] sb_cu_index,
  input  logic clk_fec,
  input  logic rst_fec_n,
  input  logic rd_ptr_rst_n,
  input  logic scan_en,
  output logic rd_valid,
  input  logic rd_ready,
  output logic [42:0] rd_data,
  output logic demod_in_reset,
  output logic overflow
);

  // input registers
  logic        in_clk;
  logic        in_valid;
  logic [42:0] in_word;

  clock_gate u_in_gate (
    .clk        (clk_demod),
    .enable     (sb_valid),
    .test_enable(scan_en),
    .rst_n      (rst_demod_n),
    .gated_clk  (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_word <= {sb_cif_start, sb_cu_index, sb_data};
  end

  always_ff @(posedge clk_demod or negedge rst_demod_n) begin
    if (!rst_demod_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= sb_valid;
    end
  end

  // decoder reset state seen from the write side
  logic fec_running;

  sync_2ff #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_fec_state (
    .clk  (clk_demod),
    .rst_n(wr_ptr_rst_n),
    .d    (rst_fec_n),
    .q    (fec_running)
  );

  // write pointer
  logic [4:0] write_bin;
  logic [4:0] write_gray;
  logic [4:0] write_bin_next;
  logic [4:0] read_gray_demod;
  logic       full;
  logic       write;

  assign write_bin_next = write_bin + 5'd1;
  assign full = write_gray == {~read_gray_demod[4:3], read_gray_demod[2:0]};
  assign write = in_valid && fec_running && !full;

  always_ff @(posedge clk_demod or negedge wr_ptr_rst_n) begin
    if (!wr_ptr_rst_n) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // sticky overflow, cleared only by a decoder reset
  logic overflow_demod;

  always_ff @(posedge clk_demod or negedge wr_ptr_rst_n) begin
    if (!wr_ptr_rst_n) begin
      overflow_demod <= 1'b0;
    end else if (!fec_running) begin
      overflow_demod <= 1'b0;
    end else if (in_valid && full) begin
      overflow_demod <= 1'b1;
    end
  end

  // storage
  wire  [687:0] storage;

  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    logic        entry_write;
    logic        entry_clk;
    logic [42:0] word;

    assign entry_write = write && write_bin[3:0] == entry;
    assign storage[43*entry +: 43] = word;

    // Held shut in a reset of the write side alone, because the read side may still be taking this entry then.
    clock_gate u_gate (
      .clk        (clk_demod),
      .enable     (entry_write),
      .test_enable(scan_en),
      .rst_n      (wr_ptr_rst_n),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= in_word;
    end
  end

  // pointer crossings
  logic [4:0] write_gray_fec;
  logic [4:0] read_gray;

  sync_2ff #(
    .WIDTH(5)
  ) u_write_sync (
    .clk  (clk_fec),
    .rst_n(rd_ptr_rst_n),
    .d    (write_gray),
    .q    (write_gray_fec)
  );

  sync_2ff #(
    .WIDTH(5)
  ) u_read_sync (
    .clk  (clk_demod),
    .rst_n(wr_ptr_rst_n),
    .d    (read_gray),
    .q    (read_gray_demod)
  );

  // status crossings
  logic demod_running;

  sync_2ff #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_demod_state (
    .clk  (clk_fec),
    .rst_n(rd_ptr_rst_n),
    .d    (rst_demod_n),
    .q    (demod_running)
  );

  sync_2ff #(
    .WIDTH(1)
  ) u_overflow_sync (
    .clk  (clk_fec),
    .rst_n(rst_fec_n),
    .d    (overflow_demod),
    .q    (overflow)
  );

  assign demod_in_reset = !demod_running;

  // words written before a reset of either side are discarded on the read
  // side, so the decoder restarts on a CIF start sent after the reset
  logic       fresh;
  logic       capture;
  logic       draining;
  logic       drain;
  logic [4:0] flush_gray;

  assign capture = !demod_running || fresh;
  assign drain = capture || draining;

  always_ff @(posedge clk_fec or negedge rst_fec_n) begin
    if (!rst_fec_n) begin
      fresh <= 1'b1;
    end else begin
      fresh <= 1'b0;
    end
  end

  always_ff @(posedge clk_fec or negedge rd_ptr_rst_n) begin
    if (!rd_ptr_rst_n) begin
      flush_gray <= '0;
    end else if (capture) begin
      flush_gray <= write_gray_fec;
    end
  end

  always_ff @(posedge clk_fec or negedge rst_fec_n) begin
    if (!rst_fec_n) begin
      draining <= 1'b1;
    end else begin
      draining <= capture || (draining && read_gray != flush_gray);
    end
  end

  // read pointer
  logic [4:0] read_bin;
  logic [4:0] read_bin_next;
  logic       empty;
  logic       pop;

  assign read_bin_next = read_bin + 5'd1;
  assign empty = read_gray == write_gray_fec;
  assign rd_valid = !drain && !empty;
  assign rd_data = storage[43*read_bin[3:0] +: 43];

  always_comb begin
    if (capture) begin
      pop = !empty;
    end else if (draining) begin
      pop = read_gray != flush_gray;
    end else begin
      pop = rd_valid && rd_ready;
    end
  end

  always_ff @(posedge clk_fec or negedge rd_ptr_rst_n) begin
    if (!rd_ptr_rst_n) begin
      read_bin <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

endmodule
