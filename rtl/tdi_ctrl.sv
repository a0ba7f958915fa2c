module tdi_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic group_valid,
  input  logic group_restart,
  input  logic group_cif_first,
  input  logic group_cif_last,
  input  logic [1:0] group_gen,
  output logic [3:0] col_sel,
  input  logic [63:0] col_data,
  output logic group_done,
  output logic [4:0] bank_req,
  output logic bank_write,
  output logic [10:0] bank_addr,
  output logic [63:0] bank_wdata,
  input  logic [319:0] bank_rdata,
  output logic out_col_valid,
  output logic [3:0] out_col_sel,
  output logic [63:0] out_col_data,
  output logic out_last_col,
  output logic out_cif_first,
  output logic out_cif_last,
  output logic [1:0] out_gen,
  input  logic out_ready,
  output logic muted
);

  // first word of each branch in a group
  function automatic logic [6:0] branch_offset(input logic [3:0] branch);
    case (branch)
      4'd0: branch_offset = 7'd0;
      4'd1: branch_offset = 7'd15;
      4'd2: branch_offset = 7'd22;
      4'd3: branch_offset = 7'd33;
      4'd4: branch_offset = 7'd36;
      4'd5: branch_offset = 7'd49;
      4'd6: branch_offset = 7'd54;
      4'd7: branch_offset = 7'd63;
      4'd8: branch_offset = 7'd64;
      4'd9: branch_offset = 7'd78;
      4'd10: branch_offset = 7'd84;
      4'd11: branch_offset = 7'd94;
      4'd12: branch_offset = 7'd96;
      4'd13: branch_offset = 7'd108;
      4'd14: branch_offset = 7'd112;
      default: branch_offset = 7'd120;
    endcase
  endfunction

  // delay of each branch in CIFs, 15 - bitrev4(branch)
  function automatic logic [3:0] branch_delay(input logic [3:0] branch);
    branch_delay = 4'd15 - {branch[0], branch[1], branch[2], branch[3]};
  endfunction

  localparam logic [13:0] GROUP_WORDS = 14'd120;

  // group sequence: branch b is read at the end of step 2b and written at
  // the end of step 2b+1, branch 15 passes straight through at step 31
  logic        busy;
  logic [4:0]  step;
  logic        start;
  logic        start_restart;
  logic        mute_next;
  logic [3:0]  next_branch;

  logic        group_muted;
  logic        group_last;
  logic        group_first;
  logic [1:0]  group_gen_held;
  logic [13:0] group_base;
  logic [3:0]  mute_count;
  logic [3:0]  ptr [15];
  logic [6:0]  branch_sum;
  logic [13:0] address;

  assign start_restart = group_restart && group_cif_first;
  assign mute_next = start_restart || mute_count != '0;
  assign start = !busy && group_valid && (mute_next || out_ready);
  assign next_branch = step[4:1] + 4'd1;
  assign address = group_base + {7'd0, branch_sum};
  assign muted = mute_count != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
      col_sel <= '0;
      group_done <= 1'b0;
    end else begin
      group_done <= busy && step == 5'd30;
      if (start) begin
        busy <= 1'b1;
        step <= '0;
        col_sel <= '0;
      end else if (busy) begin
        busy <= step != 5'd31;
        step <= step + 5'd1;
        col_sel <= 4'((step + 5'd2) >> 1);
      end
    end
  end

  // group state, pointers and mute
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_muted <= 1'b1;
      group_last <= 1'b0;
      group_first <= 1'b0;
      group_gen_held <= '0;
      group_base <= '0;
      mute_count <= 4'd15;
      for (int branch = 0; branch < 15; branch++) begin
        ptr[branch] <= '0;
      end
    end else if (start) begin
      group_muted <= mute_next;
      group_last <= group_cif_last;
      group_first <= group_cif_first;
      group_gen_held <= group_gen;
      group_base <= group_cif_first ? '0 : group_base + GROUP_WORDS;
      if (start_restart) begin
        mute_count <= 4'd15;
        for (int branch = 0; branch < 15; branch++) begin
          ptr[branch] <= '0;
        end
      end
    end else if (busy && step == 5'd31 && group_last) begin
      if (mute_count != '0) begin
        mute_count <= mute_count - 4'd1;
      end
      for (int branch = 0; branch < 15; branch++) begin
        ptr[branch] <= ptr[branch] == branch_delay(4'(branch)) - 4'd1 ? '0 : ptr[branch] + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      branch_sum <= start_restart ? '0 : {3'd0, ptr[0]};
    end else if (busy && step[0] && next_branch != 4'd15) begin
      branch_sum <= branch_offset(next_branch) + {3'd0, ptr[next_branch]};
    end
  end

  // bank requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_req <= '0;
      bank_write <= 1'b0;
    end else if (busy && !step[0]) begin
      bank_write <= 1'b0;
      if (step == 5'd30) begin
        bank_req <= '0;
      end else begin
        bank_req <= 5'b00001 << address[13:11];
      end
    end else if (busy) begin
      bank_write <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (busy && !step[0]) begin
      bank_addr <= address[10:0];
    end
  end

  always_ff @(posedge clk) begin
    if (busy && step[0]) begin
      bank_wdata <= col_data;
    end
  end

  // read data arrives four cycles after the read leaves, in the bank's
  // read-data register
  logic       read_valid [4];
  logic       read_last [4];
  logic [3:0] read_branch [4];
  logic [4:0] read_bank [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 4; stage++) begin
        read_valid[stage] <= 1'b0;
      end
    end else begin
      read_valid[0] <= busy && !step[0] && step != 5'd30 && !group_muted;
      for (int stage = 1; stage < 4; stage++) begin
        read_valid[stage] <= read_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    read_last[0] <= step == 5'd28;
    read_branch[0] <= step[4:1];
    read_bank[0] <= 5'b00001 << address[13:11];
    for (int stage = 1; stage < 4; stage++) begin
      read_last[stage] <= read_last[stage-1];
      read_branch[stage] <= read_branch[stage-1];
      read_bank[stage] <= read_bank[stage-1];
    end
  end

  // columns to the output transpose
  logic        pass_through;
  logic [63:0] bank_word;

  assign pass_through = busy && step == 5'd31 && !group_muted;

  always_comb begin
    bank_word = '0;
    for (int bank = 0; bank < 5; bank++) begin
      if (read_bank[3][bank]) begin
        bank_word = bank_word | bank_rdata[64*bank +: 64];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_col_valid <= 1'b0;
      out_last_col <= 1'b0;
      out_cif_first <= 1'b0;
      out_cif_last <= 1'b0;
      out_gen <= '0;
    end else begin
      out_col_valid <= read_valid[3] || pass_through;
      out_last_col <= read_valid[3] && read_last[3];
      if (read_valid[3] || pass_through) begin
        out_cif_first <= group_first;
        out_cif_last <= group_last;
        out_gen <= group_gen_held;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid[3]) begin
      out_col_sel <= read_branch[3];
      out_col_data <= bank_word;
    end else if (pass_through) begin
      out_col_sel <= 4'd15;
      out_col_data <= col_data;
    end
  end

endmodule
