module tdi_transpose_out (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic col_valid,
  input  logic [3:0] col_sel,
  input  logic [63:0] col_data,
  input  logic last_col,
  input  logic cif_first,
  input  logic cif_last,
  input  logic [1:0] gen,
  output logic col_ready,
  output logic row_valid,
  input  logic row_ready,
  output logic [63:0] row_data,
  output logic row_cif_first,
  output logic row_cif_last,
  output logic [1:0] row_gen
);

  // one 64-bit bank per branch word
  wire  [1023:0] column;

  for (genvar branch = 0; branch < 16; branch++) begin : g_column
    logic        column_write;
    logic        column_clk;
    logic [63:0] word;

    assign column_write = col_valid && col_sel == branch;
    assign column[64*branch +: 64] = word;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (column_write),
      .test_enable(scan_en),
      .rst_n      (rst_n),
      .gated_clk  (column_clk)
    );

    always_ff @(posedge column_clk) begin
      word <= col_data;
    end
  end

  // group state
  logic       filling;
  logic       full;
  logic [3:0] row;
  logic       group_cif_first;
  logic       group_cif_last;
  logic [1:0] group_gen;
  logic       load;

  assign col_ready = !filling && !full;
  assign load = full && (!row_valid || row_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filling <= 1'b0;
      full <= 1'b0;
      row <= '0;
    end else begin
      if (col_valid) begin
        filling <= !last_col;
        full <= last_col;
      end else if (load && row == 4'd15) begin
        full <= 1'b0;
      end
      if (load) begin
        row <= row + 4'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_cif_first <= 1'b0;
      group_cif_last <= 1'b0;
      group_gen <= '0;
    end else if (col_valid) begin
      group_cif_first <= cif_first;
      group_cif_last <= cif_last;
      group_gen <= gen;
    end
  end

  // row output register
  logic        row_clk;
  logic [63:0] row_word;

  always_comb begin
    for (int branch = 0; branch < 16; branch++) begin
      row_word[4*branch +: 4] = column[64*branch + 4*row +: 4];
    end
  end

  clock_gate u_row_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .rst_n      (rst_n),
    .gated_clk  (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_data <= row_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_cif_first <= 1'b0;
      row_cif_last <= 1'b0;
      row_gen <= '0;
    end else if (load) begin
      row_valid <= 1'b1;
      row_cif_first <= group_cif_first && row == 4'd0;
      row_cif_last <= group_cif_last && row == 4'd15;
      row_gen <= group_gen;
    end else if (row_ready) begin
      row_valid <= 1'b0;
    end
  end

endmodule
