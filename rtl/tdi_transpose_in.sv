module tdi_transpose_in (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic fw_valid,
  output logic fw_ready,
  input  logic [31:0] fw_data,
  input  logic fw_cu_bad,
  input  logic fw_cif_first,
  input  logic fw_cif_last,
  input  logic fw_restart,
  input  logic [1:0] fw_gen,
  output logic group_valid,
  output logic group_restart,
  output logic group_cif_first,
  output logic group_cif_last,
  output logic [1:0] group_gen,
  input  logic [3:0] col_sel,
  output logic [63:0] col_data,
  input  logic group_done
);

  // value (row, column) sits at bit 64 x row + 4 x column. Group row r goes
  // to line r + 4 x offset, a row or a column by orientation. The orientation
  // flips after a full group, so new rows fill the columns just read, and
  // holds after a short one, whose unused lines the offset then skips to.
  wire  [1023:0] grid;

  // group being written
  logic [4:0] write_count;
  logic [3:0] write_row;
  logic [3:0] write_line;
  logic       write_orient;
  logic [1:0] write_offset;
  logic [1:0] write_used;
  logic [3:0] write_erase;
  logic       write_full;
  logic       write_restart;
  logic       write_cif_first;
  logic       write_cif_last;
  logic [1:0] write_gen;

  // short group waiting for the read slot
  logic       pend_valid;
  logic       pend_orient;
  logic [1:0] pend_offset;
  logic [1:0] pend_used;
  logic [3:0] pend_erase;
  logic       pend_restart;
  logic       pend_cif_first;
  logic       pend_cif_last;
  logic [1:0] pend_gen;

  // group being read
  logic       read_orient;
  logic [1:0] read_offset;
  logic [1:0] read_used;
  logic [3:0] read_erase;

  // slot moves
  logic       take;
  logic       group_end;
  logic       complete;
  logic       read_free;
  logic       pend_to_read;
  logic       write_to_read;
  logic       write_to_pend;
  logic       write_leaves;
  logic [1:0] used_next;
  logic       short_next;
  logic       last_next;
  logic [3:0] erase_next;

  assign write_row = write_count[4:1];
  assign write_line = write_row + {write_offset, 2'b00};
  assign take = fw_valid && fw_ready;
  assign group_end = take && (write_count == 5'd31 || fw_cif_last);
  assign complete = write_full || group_end;
  assign used_next = write_full ? write_used : write_count[4:3];
  assign short_next = used_next != 2'd3;
  assign last_next = write_full ? write_cif_last : fw_cif_last;

  assign read_free = !group_valid || group_done;
  assign pend_to_read = pend_valid && read_free;
  assign write_to_read = complete && read_free && !pend_valid;
  assign write_to_pend = complete && short_next && !write_to_read && (!pend_valid || pend_to_read);
  assign write_leaves = write_to_read || write_to_pend;

  always_comb begin
    erase_next = write_erase;
    if (take && fw_cu_bad) begin
      erase_next = erase_next | (4'b0001 << write_count[4:3]);
    end
    if (take && fw_cif_last) begin
      erase_next = erase_next | (4'b1110 << write_count[4:3]);
    end
  end

  // a line is free when the group being read has read it or never used it,
  // and the waiting short group does not hold it
  logic read_holds;
  logic pend_holds;

  always_comb begin
    if (read_free) begin
      read_holds = 1'b0;
    end else if (read_orient != write_orient) begin
      read_holds = write_line >= col_sel;
    end else begin
      read_holds = write_line[3:2] - read_offset <= read_used;
    end
  end

  assign pend_holds = pend_valid && write_line[3:2] - pend_offset <= pend_used;
  assign fw_ready = !write_full && !read_holds && !pend_holds;

  // write slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= '0;
      write_orient <= 1'b0;
      write_offset <= '0;
      write_used <= '0;
      write_erase <= '0;
      write_full <= 1'b0;
      write_restart <= 1'b0;
      write_cif_first <= 1'b0;
      write_cif_last <= 1'b0;
      write_gen <= '0;
    end else if (write_leaves) begin
      write_count <= '0;
      write_orient <= write_orient ^ !short_next;
      write_offset <= short_next ? write_offset + used_next + 2'd1 : 2'd0;
      write_erase <= '0;
      write_full <= 1'b0;
    end else begin
      if (take) begin
        write_count <= write_count + 5'd1;
        write_erase <= erase_next;
      end
      if (take && write_count == '0) begin
        write_restart <= fw_restart;
        write_cif_first <= fw_cif_first;
        write_gen <= fw_gen;
      end
      if (group_end) begin
        write_full <= 1'b1;
        write_used <= write_count[4:3];
        write_cif_last <= fw_cif_last;
      end
    end
  end

  // pending slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
      pend_orient <= 1'b0;
      pend_offset <= '0;
      pend_used <= '0;
      pend_erase <= '0;
      pend_restart <= 1'b0;
      pend_cif_first <= 1'b0;
      pend_cif_last <= 1'b0;
      pend_gen <= '0;
    end else if (write_to_pend) begin
      pend_valid <= 1'b1;
      pend_orient <= write_orient;
      pend_offset <= write_offset;
      pend_used <= used_next;
      pend_erase <= erase_next;
      pend_restart <= write_restart;
      pend_cif_first <= write_cif_first;
      pend_cif_last <= last_next;
      pend_gen <= write_gen;
    end else if (pend_to_read) begin
      pend_valid <= 1'b0;
    end
  end

  // read slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      read_orient <= 1'b0;
      read_offset <= '0;
      read_used <= '0;
      read_erase <= '0;
      group_restart <= 1'b0;
      group_cif_first <= 1'b0;
      group_cif_last <= 1'b0;
      group_gen <= '0;
    end else if (pend_to_read) begin
      group_valid <= 1'b1;
      read_orient <= pend_orient;
      read_offset <= pend_offset;
      read_used <= pend_used;
      read_erase <= pend_erase;
      group_restart <= pend_restart;
      group_cif_first <= pend_cif_first;
      group_cif_last <= pend_cif_last;
      group_gen <= pend_gen;
    end else if (write_to_read) begin
      group_valid <= 1'b1;
      read_orient <= write_orient;
      read_offset <= write_offset;
      read_used <= used_next;
      read_erase <= erase_next;
      group_restart <= write_restart;
      group_cif_first <= write_cif_first;
      group_cif_last <= last_next;
      group_gen <= write_gen;
    end else if (group_done) begin
      group_valid <= 1'b0;
    end
  end

  // array writes, one input word is half a row
  for (genvar row = 0; row < 16; row++) begin : g_row
    for (genvar column = 0; column < 16; column++) begin : g_column
      logic       hit;
      logic [3:0] value;
      logic [3:0] held;

      assign hit = write_orient ? (write_line == column && write_count[0] == 1'(row / 8)) : (write_line == row && write_count[0] == 1'(column / 8));
      assign value = write_orient ? fw_data[4*(row%8) +: 4] : fw_data[4*(column%8) +: 4];

      always_ff @(posedge clk) begin
        if (take && hit) begin
          held <= value;
        end
      end

      assign grid[64*row + 4*column +: 4] = held;
    end
  end

  // column read
  logic        column_clk;
  logic [63:0] line_word;
  logic [63:0] column_word;

  always_comb begin
    for (int position = 0; position < 16; position++) begin
      if (read_orient) begin
        line_word[4*position +: 4] = grid[64*col_sel + 4*position +: 4];
      end else begin
        line_word[4*position +: 4] = grid[64*position + 4*col_sel +: 4];
      end
    end
  end

  always_comb begin
    column_word = 64'((line_word >> (16 * read_offset)) | (line_word << (64 - 16 * read_offset)));
    for (int row = 0; row < 16; row++) begin
      if (read_erase[row/4]) begin
        column_word[4*row +: 4] = 4'd0;
      end
    end
  end

  clock_gate u_column_gate (
    .clk        (clk),
    .enable     (group_valid),
    .test_enable(scan_en),
    .rst_n      (rst_n),
    .gated_clk  (column_clk)
  );

  always_ff @(posedge column_clk) begin
    col_data <= column_word;
  end

endmodule
