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

  localparam logic [9:0] LAST_CU = 10'd863;

  typedef enum logic [1:0] {
    RUN,
    PULSE,
    WAIT,
    LOAD
  } phase_t;

  phase_t phase;

  // copy of the applied table for the current CIF
  logic [3:0]  sub_enable;
  logic [9:0]  sub_start [4];
  logic [10:0] sub_end [4];
  logic [10:0] sub_offset [4];
  logic [8:0]  cif_total;
  logic [11:0] cif_last_word;
  logic [1:0]  table_gen;
  logic [1:0]  restart_gen;
  logic        cif_restart;
  logic        new_restart;
  logic        cif_done;

  // input register
  logic        in_valid;
  logic        in_live;
  logic        in_cif_start;
  logic [9:0]  in_index;
  logic [31:0] in_data;
  logic        in_started;
  logic        in_free;
  logic        consume;

  // open CU
  logic        open_valid;
  logic [9:0]  open_index;
  logic [3:0]  open_count;
  logic        open_selected;
  logic [8:0]  open_pos;

  logic        resync;

  // command to the emitter: fill with erased words up to cmd_final, then
  // send cmd_data there, or an erased word when cmd_has_data is low
  logic        cmd_valid;
  logic [11:0] cmd_final;
  logic        cmd_has_data;
  logic [31:0] cmd_data;
  logic        cmd_restart;
  logic [1:0]  cmd_gen;
  logic [11:0] cmd_last_word;
  logic        cmd_free;

  logic        issue;
  logic [11:0] issue_final;
  logic        issue_has_data;

  // classification against the table copy
  logic [3:0]  in_sub;
  logic        selected;
  logic [8:0]  in_pos;
  logic [10:0] pos_sum [4];
  logic        index_bad;
  logic        same_cu;
  logic        lower;
  logic        new_cif;
  logic        resync_drop;
  logic        close_open;
  logic        cif_active;

  always_comb begin
    in_pos = '0;
    for (int sub = 0; sub < 4; sub++) begin
      in_sub[sub] = sub_enable[sub] && in_index >= sub_start[sub] && {1'b0, in_index} < sub_end[sub];
      pos_sum[sub] = {1'b0, in_index} + sub_offset[sub];
      if (in_sub[sub]) begin
        in_pos = in_pos | pos_sum[sub][8:0];
      end
    end
  end

  assign selected = |in_sub;
  assign in_live = in_valid && !demod_in_reset;
  assign index_bad = in_index > LAST_CU;
  assign same_cu = open_valid && in_index == open_index;
  assign lower = open_valid && in_index < open_index;
  assign new_cif = !in_started && !index_bad && (in_cif_start || (!resync && lower));
  assign resync_drop = resync && !in_started && (!in_cif_start || index_bad);
  assign close_open = open_valid && open_selected && open_count != 4'd8;
  assign cif_active = cif_total != '0 && !cif_done;

  // word handling. After a demodulator reset the CIF in progress is closed
  // at once, so its erased remainder goes through the decoder while the
  // demodulator finds the next CIF start.
  always_comb begin
    consume = 1'b0;
    issue = 1'b0;
    issue_final = {open_pos, 3'd7};
    issue_has_data = 1'b0;
    if (phase == RUN && resync && cif_active) begin
      issue = cmd_free;
      issue_final = cif_last_word;
    end
    if (phase == RUN && in_live) begin
      if (resync_drop || index_bad) begin
        consume = 1'b1;
      end else if (new_cif) begin
        issue = cif_active && cmd_free;
        issue_final = cif_last_word;
      end else if (same_cu) begin
        if (open_count == 4'd8 || !open_selected) begin
          consume = 1'b1;
        end else begin
          consume = cmd_free;
          issue = cmd_free;
          issue_final = {open_pos, open_count[2:0]};
          issue_has_data = 1'b1;
        end
      end else if (selected) begin
        consume = cmd_free;
        issue = cmd_free;
        issue_final = {in_pos, 3'd0};
        issue_has_data = 1'b1;
      end else if (close_open) begin
        consume = cmd_free;
        issue = cmd_free;
      end else begin
        consume = 1'b1;
      end
    end
  end

  assign in_free = !in_live || consume;
  assign fifo_ready = in_free && !demod_in_reset;

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else if (demod_in_reset) begin
      in_valid <= 1'b0;
    end else if (in_free) begin
      in_valid <= fifo_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_free && fifo_valid) begin
      in_cif_start <= fifo_data[42];
      in_index <= fifo_data[41:32];
      in_data <= fifo_data[31:0];
    end
  end

  // CIF boundary sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= RUN;
      cif_boundary <= 1'b0;
    end else begin
      cif_boundary <= 1'b0;
      case (phase)
        RUN: begin
          if (in_live && new_cif && (!cif_active || cmd_free)) begin
            phase <= PULSE;
            cif_boundary <= 1'b1;
          end
        end
        PULSE: phase <= WAIT;
        WAIT: phase <= LOAD;
        default: phase <= RUN;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_started <= 1'b0;
    end else if (!in_live || consume) begin
      in_started <= 1'b0;
    end else if (phase == LOAD) begin
      in_started <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resync <= 1'b1;
    end else if (demod_in_reset) begin
      resync <= 1'b1;
    end else if (phase == LOAD && in_valid) begin
      resync <= 1'b0;
    end
  end

  // table copy, read in the second cycle after cif_boundary. A restart that
  // falls on a CIF without CUs is sent with the next CIF that has some.
  assign new_restart = resync || tab_gen != table_gen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sub_enable <= '0;
      cif_total <= '0;
      table_gen <= '0;
      restart_gen <= '0;
      cif_restart <= 1'b1;
    end else if (phase == LOAD) begin
      sub_enable <= tab_enable;
      cif_total <= tab_total;
      table_gen <= tab_gen;
      restart_gen <= restart_gen + {1'b0, new_restart};
      cif_restart <= new_restart || (cif_restart && cif_total == '0);
    end
  end

  always_ff @(posedge clk) begin
    if (phase == LOAD) begin
      for (int sub = 0; sub < 4; sub++) begin
        sub_start[sub] <= tab_start[10*sub +: 10];
        sub_end[sub] <= {1'b0, tab_start[10*sub +: 10]} + {2'b00, tab_size[9*sub +: 9]};
        sub_offset[sub] <= {2'b00, tab_base[9*sub +: 9]} - {1'b0, tab_start[10*sub +: 10]};
      end
      cif_last_word <= {tab_total, 3'd7} - 12'd8;
    end
  end

  // open CU and CIF progress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
      open_count <= '0;
      open_selected <= 1'b0;
      cif_done <= 1'b0;
    end else if (phase == LOAD) begin
      open_valid <= 1'b0;
      cif_done <= 1'b0;
    end else begin
      if (consume && !index_bad && !resync_drop) begin
        open_valid <= 1'b1;
        if (same_cu) begin
          open_count <= open_count + {3'd0, open_count != 4'd8};
        end else begin
          open_count <= 4'd1;
          open_selected <= selected;
        end
      end
      if (issue && issue_final == cif_last_word) begin
        cif_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (consume && !index_bad && !resync_drop && !same_cu) begin
      open_index <= in_index;
      open_pos <= in_pos;
    end
  end

  // events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_framing <= 1'b0;
    end else begin
      ev_framing <= 1'b0;
      if (phase == RUN && in_live && !resync_drop) begin
        if (index_bad) begin
          ev_framing <= 1'b1;
        end else if (new_cif) begin
          ev_framing <= !in_cif_start && (!cif_active || cmd_free);
        end else if (same_cu && open_count == 4'd8) begin
          ev_framing <= 1'b1;
        end
      end
    end
  end

  // emitter
  logic [11:0] emit_index;
  logic        emit_load;
  logic        emit_fill;
  logic        emit_last;
  logic        emit_done;

  assign emit_load = cmd_valid && (!fw_valid || fw_ready);
  assign emit_fill = emit_index != cmd_final;
  assign emit_last = emit_index == cmd_last_word;
  assign emit_done = emit_load && !emit_fill;
  assign cmd_free = !cmd_valid || emit_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
    end else if (issue) begin
      cmd_valid <= 1'b1;
    end else if (emit_done) begin
      cmd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      cmd_final <= issue_final;
      cmd_has_data <= issue_has_data;
      cmd_data <= in_data;
      cmd_restart <= cif_restart;
      cmd_gen <= restart_gen;
      cmd_last_word <= cif_last_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_index <= '0;
    end else if (emit_load) begin
      if (emit_last) begin
        emit_index <= '0;
      end else begin
        emit_index <= emit_index + 12'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fw_valid <= 1'b0;
      fw_cu_bad <= 1'b0;
      fw_cif_first <= 1'b0;
      fw_cif_last <= 1'b0;
      fw_restart <= 1'b0;
      fw_gen <= '0;
      ev_erased_cu <= 1'b0;
    end else begin
      ev_erased_cu <= 1'b0;
      if (emit_load) begin
        fw_valid <= 1'b1;
        fw_cu_bad <= (emit_fill || !cmd_has_data) && emit_index[2:0] == 3'd7;
        fw_cif_first <= emit_index == '0;
        fw_cif_last <= emit_last;
        fw_restart <= cmd_restart && emit_index == '0;
        fw_gen <= cmd_gen;
        ev_erased_cu <= (emit_fill || !cmd_has_data) && emit_index[2:0] == 3'd7;
      end else if (fw_ready) begin
        fw_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit_load) begin
      fw_data <= (emit_fill || !cmd_has_data) ? '0 : cmd_data;
    end
  end

endmodule
