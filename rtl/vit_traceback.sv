module vit_traceback (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        job_push,
  input  logic [8:0]  job_end,
  input  logic [7:0]  job_length,
  input  logic        job_final,
  input  logic        job_first,
  input  logic [1:0]  job_subch,
  input  logic        job_route,
  input  logic [1:0]  job_gen,
  input  logic        best_valid,
  input  logic [5:0]  best_state,
  output logic [2:0]  job_spaces,
  output logic [8:0]  oldest_step,
  output logic        read,
  output logic [7:0]  read_addr,
  input  logic [63:0] read_data,
  output logic        bit_valid,
  output logic        bit_value,
  output logic        bit_first,
  output logic        bit_last,
  output logic [1:0]  bit_subch,
  output logic        bit_route,
  output logic [1:0]  bit_gen
);

  localparam int JOBS = 4;

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] READY = 2'd2;

  // job queue
  logic [23:0] queue [JOBS];
  logic [5:0]  queue_state [JOBS];
  logic [1:0]  write_ptr;
  logic [1:0]  read_ptr;
  logic [2:0]  count;
  logic        pop;
  logic        state_wait;
  logic [1:0]  state_entry;
  logic        state_write;

  // a block job learns its start state two cycles after it is queued, a final job starts in state 0
  assign state_write = best_valid && state_wait;

  for (genvar entry = 0; entry < JOBS; entry++) begin : g_job
    logic        gated_clk;
    logic [23:0] fields;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (job_push && (write_ptr == 2'(entry))),
      .test_enable(scan_en),
      .rst_n      (rst_n),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      fields <= {job_end, job_length, job_final, job_first, job_subch, job_route, job_gen};
    end

    assign queue[entry] = fields;

    logic       state_clk;
    logic       state_load;
    logic [5:0] start_state;

    assign state_load = state_write && (state_entry == 2'(entry));

    clock_gate u_state_gate (
      .clk        (clk),
      .enable     (state_load || (job_push && job_final && (write_ptr == 2'(entry)))),
      .test_enable(scan_en),
      .rst_n      (rst_n),
      .gated_clk  (state_clk)
    );

    always_ff @(posedge state_clk) begin
      start_state <= state_load ? best_state : '0;
    end

    assign queue_state[entry] = start_state;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      state_wait <= 1'b0;
      state_entry <= '0;
    end else begin
      if (job_push && !job_final) begin
        state_wait <= 1'b1;
        state_entry <= write_ptr;
      end else if (state_write) begin
        state_wait <= 1'b0;
      end
      if (job_push)
        write_ptr <= write_ptr + 2'd1;
      if (pop)
        read_ptr <= read_ptr + 2'd1;
      count <= count + 3'(job_push) - 3'(pop);
    end
  end

  assign job_spaces = 3'(JOBS) - count;

  // next pass from the head job
  logic [8:0] head_end;
  logic [7:0] head_length;
  logic       head_final;
  logic       head_first;
  logic [1:0] head_subch;
  logic       head_route;
  logic [1:0] head_gen;
  logic       head_ready;

  assign {head_end, head_length, head_final, head_first, head_subch, head_route, head_gen} = queue[read_ptr];
  assign head_ready = !(state_wait && (state_entry == read_ptr));

  // a final job that keeps more than 64 bits runs twice from the frame end, for the oldest 64 bits and then for the rest
  // both passes follow the same path, and each fits one reorder bank
  logic       second_pass;
  logic       split;
  logic       frame_done;
  logic [7:0] pass_length;
  logic [6:0] pass_keep;
  logic [8:0] pass_release;
  logic       issue_active;
  logic       issue_first;
  logic       issue_bank;
  logic [7:0] issue_addr;
  logic [7:0] issue_remaining;
  logic [6:0] issue_keep;
  logic [8:0] issue_release;
  logic [5:0] issue_state;
  logic       engine_bank;
  logic [1:0] bank_state [2];
  logic       start;

  assign split = head_final && !second_pass && (head_length > 8'd70);
  assign frame_done = head_final && !split;
  assign pass_length = second_pass ? head_length - 8'd64 : head_length;

  always_comb begin
    if (!head_final || split)
      pass_keep = 7'd64;
    else
      pass_keep = 7'(pass_length - 8'd6);
  end

  assign pass_release = frame_done ? head_end + 9'd1 : head_end - {1'b0, pass_length} + 9'd1 + {2'd0, pass_keep};
  assign start = (count != '0) && head_ready && (!issue_active || (issue_remaining == 8'd1)) && (bank_state[engine_bank] == FREE);
  assign pop = start && !split;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_pass <= 1'b0;
      engine_bank <= 1'b0;
      issue_active <= 1'b0;
      issue_first <= 1'b0;
      issue_bank <= 1'b0;
    end else if (start) begin
      second_pass <= split;
      engine_bank <= !engine_bank;
      issue_active <= 1'b1;
      issue_first <= 1'b1;
      issue_bank <= engine_bank;
    end else begin
      issue_first <= 1'b0;
      if (issue_remaining == 8'd1)
        issue_active <= 1'b0;
    end
  end

  // read address and count
  logic issue_clk;

  clock_gate u_issue_gate (
    .clk        (clk),
    .enable     (start || issue_active),
    .test_enable(scan_en),
    .rst_n      (rst_n),
    .gated_clk  (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_addr <= '0;
      issue_remaining <= '0;
    end else if (start) begin
      issue_addr <= head_end[7:0];
      issue_remaining <= pass_length;
    end else begin
      issue_addr <= issue_addr - 8'd1;
      issue_remaining <= issue_remaining - 8'd1;
    end
  end

  // pass parameters
  logic pass_clk;

  clock_gate u_pass_gate (
    .clk        (clk),
    .enable     (start),
    .test_enable(scan_en),
    .rst_n      (rst_n),
    .gated_clk  (pass_clk)
  );

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_keep <= '0;
      issue_release <= '0;
      issue_state <= '0;
    end else begin
      issue_keep <= pass_keep;
      issue_release <= pass_release;
      issue_state <= queue_state[read_ptr];
    end
  end

  assign read = issue_active;
  assign read_addr = issue_addr;

  // survivor slots below the release point may be overwritten once the last read of a pass is issued
  logic release_clk;

  clock_gate u_release_gate (
    .clk        (clk),
    .enable     (issue_active && (issue_remaining == 8'd1)),
    .test_enable(scan_en),
    .rst_n      (rst_n),
    .gated_clk  (release_clk)
  );

  always_ff @(posedge release_clk or negedge rst_n) begin
    if (!rst_n)
      oldest_step <= '0;
    else
      oldest_step <= issue_release;
  end

  // data stage, one cycle behind the read
  logic       data_valid;
  logic       data_push;
  logic       data_bank;
  logic       data_last;
  logic [5:0] trace_state;
  logic       survivor;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_push <= 1'b0;
      data_bank <= 1'b0;
      data_last <= 1'b0;
    end else begin
      data_valid <= issue_active;
      data_push <= issue_active && (issue_remaining <= {1'b0, issue_keep});
      data_bank <= issue_bank;
      data_last <= issue_active && (issue_remaining == 8'd1);
    end
  end

  assign survivor = read_data[trace_state];

  // a pass starts at its first read in the job's start state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      trace_state <= '0;
    else if (issue_first)
      trace_state <= issue_state;
    else if (data_valid)
      trace_state <= {trace_state[4:0], survivor};
  end

  // reorder banks, filled newest step first and emptied oldest first
  logic [63:0] bank_bits [2];
  logic [6:0]  bank_keep [2];
  logic        bank_first [2];
  logic        bank_last [2];
  logic [1:0]  bank_subch [2];
  logic        bank_route [2];
  logic [1:0]  bank_gen [2];
  logic        emit_active;
  logic        emit_bank;
  logic        emit_opening;
  logic [6:0]  emit_remaining;
  logic        emit_start;
  logic        emit_end;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic        bits_clk;
    logic        meta_clk;
    logic        push;
    logic [63:0] bits;
    logic [6:0]  keep;
    logic        first;
    logic        last;
    logic [1:0]  subch;
    logic        route;
    logic [1:0]  gen;

    assign push = data_push && (data_bank == 1'(bank));

    clock_gate u_bits_gate (
      .clk        (clk),
      .enable     (push || (emit_active && (emit_bank == 1'(bank)))),
      .test_enable(scan_en),
      .rst_n      (rst_n),
      .gated_clk  (bits_clk)
    );

    always_ff @(posedge bits_clk) begin
      if (push)
        bits <= {bits[62:0], trace_state[5]};
      else
        bits <= {1'b0, bits[63:1]};
    end

    clock_gate u_meta_gate (
      .clk        (clk),
      .enable     (start && (engine_bank == 1'(bank))),
      .test_enable(scan_en),
      .rst_n      (rst_n),
      .gated_clk  (meta_clk)
    );

    always_ff @(posedge meta_clk) begin
      keep <= pass_keep;
      first <= head_first && !second_pass;
      last <= frame_done;
      subch <= head_subch;
      route <= head_route;
      gen <= head_gen;
    end

    assign bank_bits[bank] = bits;
    assign bank_keep[bank] = keep;
    assign bank_first[bank] = first;
    assign bank_last[bank] = last;
    assign bank_subch[bank] = subch;
    assign bank_route[bank] = route;
    assign bank_gen[bank] = gen;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        bank_state[bank] <= FREE;
      else if (start && (engine_bank == 1'(bank)))
        bank_state[bank] <= FILLING;
      else if (data_last && (data_bank == 1'(bank)))
        bank_state[bank] <= READY;
      else if (emit_end && (emit_bank == 1'(bank)))
        bank_state[bank] <= FREE;
    end
  end

  // emission in step order
  assign emit_start = !emit_active && (bank_state[emit_bank] == READY);
  assign emit_end = emit_active && (emit_remaining == 7'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_active <= 1'b0;
      emit_bank <= 1'b0;
      emit_opening <= 1'b0;
      emit_remaining <= '0;
    end else if (emit_start) begin
      emit_active <= 1'b1;
      emit_opening <= 1'b1;
      emit_remaining <= bank_keep[emit_bank];
    end else if (emit_active) begin
      emit_opening <= 1'b0;
      emit_remaining <= emit_remaining - 7'd1;
      if (emit_end) begin
        emit_active <= 1'b0;
        emit_bank <= !emit_bank;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_valid <= 1'b0;
      bit_value <= 1'b0;
      bit_first <= 1'b0;
      bit_last <= 1'b0;
      bit_subch <= '0;
      bit_route <= 1'b0;
      bit_gen <= '0;
    end else begin
      bit_valid <= emit_active;
      bit_value <= emit_active && bank_bits[emit_bank][0];
      bit_first <= emit_active && emit_opening && bank_first[emit_bank];
      bit_last <= emit_end && bank_last[emit_bank];
      if (emit_active) begin
        bit_subch <= bank_subch[emit_bank];
        bit_route <= bank_route[emit_bank];
        bit_gen <= bank_gen[emit_bank];
      end
    end
  end

endmodule
