module depuncture (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic row_valid,
  output logic row_ready,
  input  logic [63:0] row_data,
  input  logic row_cif_first,
  input  logic row_cif_last,
  input  logic [1:0] row_gen,
  input  logic restart,
  input  logic [1:0] restart_gen,
  input  logic [3:0] tab_enable,
  input  logic [35:0] tab_size,
  input  logic [7:0] tab_form,
  input  logic [23:0] tab_index,
  input  logic [3:0] tab_route,
  input  logic [35:0] tab_base,
  input  logic [8:0] tab_total,
  output logic step_valid,
  input  logic step_ready,
  output logic [15:0] step_soft,
  output logic step_first,
  output logic step_last,
  output logic [1:0] step_subch,
  output logic step_route,
  output logic [1:0] step_gen
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] DIVIDE = 2'd1;
  localparam logic [1:0] PROFILE = 2'd2;
  localparam logic [1:0] FRAME = 2'd3;

  localparam logic [1:0] FORM_EEP_A = 2'd1;

  logic [1:0] state;
  logic       emit;
  logic       frame_end;
  logic       idle_drop;
  logic       table_copy;

  // row buffer
  logic        head_valid;
  logic        head_copied;
  logic [63:0] head_data;
  logic        head_cif_first;
  logic [1:0]  head_gen;
  logic        next_valid;
  logic [63:0] next_data;
  logic        next_cif_first;
  logic [1:0]  next_gen;
  logic        head_retire;
  logic        head_free;
  logic        head_load;
  logic        next_load;
  logic        head_clk;
  logic        next_clk;

  assign row_ready = ~next_valid;
  assign head_free = ~head_valid | head_retire;
  assign head_load = head_free & (next_valid | row_valid);
  assign next_load = ~head_free & row_valid & ~next_valid;

  clock_gate u_gate_head (
    .clk        (clk),
    .enable     (head_load),
    .test_enable(scan_en),
    .rst_n      (rst_n),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= next_valid ? next_data : row_data;
    head_cif_first <= next_valid ? next_cif_first : row_cif_first;
    head_gen <= next_valid ? next_gen : row_gen;
  end

  clock_gate u_gate_next (
    .clk        (clk),
    .enable     (next_load),
    .test_enable(scan_en),
    .rst_n      (rst_n),
    .gated_clk  (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_data <= row_data;
    next_cif_first <= row_cif_first;
    next_gen <= row_gen;
  end

  // a cif's first row takes the table copy once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_copied <= 1'b0;
    end else if (head_load) begin
      head_copied <= 1'b0;
    end else if (table_copy) begin
      head_copied <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= next_valid | row_valid;
      end
      next_valid <= ~head_free & (next_valid | row_valid);
    end
  end

  // table of each generation, kept from the restart that started it, since
  // cfg_sync may apply a newer table before the first row of this one arrives
  localparam int SLOT_BITS = 112;

  logic [4*SLOT_BITS-1:0] slot_tables;
  logic [SLOT_BITS-1:0]   slot_table;

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic                 slot_clk;
    logic [SLOT_BITS-1:0] slot_bits;

    clock_gate u_gate_slot (
      .clk        (clk),
      .enable     (restart & (restart_gen == 2'(slot))),
      .test_enable(scan_en),
      .rst_n      (rst_n),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_bits <= {tab_enable, tab_size, tab_form, tab_index, tab_route, tab_base};
    end

    assign slot_tables[SLOT_BITS*slot +: SLOT_BITS] = slot_bits;
  end

  assign slot_table = slot_tables[SLOT_BITS*head_gen +: SLOT_BITS];

  // table copy, taken with the first row of every cif
  logic [1:0]  table_gen;
  logic [3:0]  copy_enable;
  logic [35:0] copy_size;
  logic [7:0]  copy_form;
  logic [23:0] copy_index;
  logic [3:0]  copy_route;
  logic [35:0] copy_base;
  logic        table_clk;

  assign table_copy = (state == IDLE) & head_valid & head_cif_first & ~head_copied;

  clock_gate u_gate_table (
    .clk        (clk),
    .enable     (table_copy),
    .test_enable(scan_en),
    .rst_n      (rst_n),
    .gated_clk  (table_clk)
  );

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_enable <= '0;
      table_gen <= '0;
    end else begin
      copy_enable <= slot_table[111:108];
      table_gen <= head_gen;
    end
  end

  always_ff @(posedge table_clk) begin
    copy_size <= slot_table[107:72];
    copy_form <= slot_table[71:64];
    copy_index <= slot_table[63:40];
    copy_route <= slot_table[39:36];
    copy_base <= slot_table[35:0];
  end

  // eep n = size / size step, one quotient bit a cycle
  logic [4:0]  divide_count;
  logic [1:0]  divide_subch;
  logic [8:0]  divide_size;
  logic [2:0]  divide_level;
  logic [10:0] size_step;
  logic [8:0]  remainder;
  logic [10:0] divisor;
  logic [5:0]  quotient;
  logic        fits;
  logic [6:0]  quotient_next;
  logic [27:0] eep_n;
  logic        divide_clk;
  logic        eep_n_clk;

  assign divide_subch = divide_count[4:3];
  assign divide_size = copy_size[9*divide_subch +: 9];
  assign divide_level = {copy_form[2*divide_subch + 1], copy_index[6*divide_subch +: 2]};

  always_comb begin
    case (divide_level)
      3'd0: size_step = 11'd12;
      3'd1: size_step = 11'd8;
      3'd2: size_step = 11'd6;
      3'd3: size_step = 11'd4;
      3'd4: size_step = 11'd27;
      3'd5: size_step = 11'd21;
      3'd6: size_step = 11'd18;
      default: size_step = 11'd15;
    endcase
  end

  assign fits = {2'd0, remainder} >= divisor;
  assign quotient_next = {quotient, fits};

  clock_gate u_gate_divide (
    .clk        (clk),
    .enable     (state == DIVIDE),
    .test_enable(scan_en),
    .rst_n      (rst_n),
    .gated_clk  (divide_clk)
  );

  always_ff @(posedge divide_clk) begin
    quotient <= quotient_next[5:0];
    if (divide_count[2:0] == 3'd0) begin
      remainder <= divide_size;
      divisor <= size_step << 6;
    end else begin
      remainder <= fits ? remainder - divisor[8:0] : remainder;
      divisor <= divisor >> 1;
    end
  end

  clock_gate u_gate_eep_n (
    .clk        (clk),
    .enable     ((state == DIVIDE) & (divide_count[2:0] == 3'd7)),
    .test_enable(scan_en),
    .rst_n      (rst_n),
    .gated_clk  (eep_n_clk)
  );

  always_ff @(posedge eep_n_clk) begin
    eep_n <= {quotient_next, eep_n[27:7]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_count <= '0;
    end else if (state == DIVIDE) begin
      divide_count <= divide_count + 5'd1;
    end
  end

  // frame lookup by packed position
  logic [8:0] next_position;
  logic [8:0] position;
  logic [3:0] match;
  logic [1:0] match_subch;
  logic [1:0] frame_subch;

  assign position = head_cif_first ? 9'd0 : next_position;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      match[s] = copy_enable[s] & (copy_base[9*s +: 9] == position);
    end
  end

  always_comb begin
    match_subch = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (match[s]) begin
        match_subch = 2'(s);
      end
    end
  end

  assign idle_drop = (state == IDLE) & head_valid & ~table_copy & ~(|match);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_subch <= '0;
    end else if (state == IDLE) begin
      frame_subch <= match_subch;
    end
  end

  // frame profile
  logic [5:0] frame_index;
  logic [1:0] frame_form;
  logic [6:0] frame_n;
  logic [3:0] uep_count1;
  logic [4:0] uep_count2;
  logic [7:0] uep_count3;
  logic [1:0] uep_count4;
  logic [4:0] uep_pi1;
  logic [4:0] uep_pi2;
  logic [4:0] uep_pi3;
  logic [4:0] uep_pi4;
  logic [9:0] n_times2;
  logic [9:0] n_times4;
  logic [9:0] n_times6;
  logic [9:0] n_times24;
  logic [9:0] first_after;
  logic [4:0] first_pi;
  logic [7:0] later_count2;
  logic [7:0] later_count3;
  logic [1:0] later_count4;
  logic [4:0] later_pi2;
  logic [4:0] later_pi3;
  logic [4:0] later_pi4;
  logic [7:0] profile_count2;
  logic [7:0] profile_count3;
  logic [1:0] profile_count4;
  logic [4:0] profile_pi2;
  logic [4:0] profile_pi3;
  logic [4:0] profile_pi4;
  logic       frame_route;
  logic       profile_clk;

  assign frame_index = copy_index[6*frame_subch +: 6];
  assign frame_form = copy_form[2*frame_subch +: 2];
  assign frame_n = eep_n[7*frame_subch +: 7];

  uep_table u_uep_table (
    .index (frame_index),
    .count1(uep_count1),
    .count2(uep_count2),
    .count3(uep_count3),
    .count4(uep_count4),
    .pi1   (uep_pi1),
    .pi2   (uep_pi2),
    .pi3   (uep_pi3),
    .pi4   (uep_pi4)
  );

  assign n_times2 = {2'd0, frame_n, 1'b0};
  assign n_times4 = {1'b0, frame_n, 2'b0};
  assign n_times6 = n_times4 + n_times2;
  assign n_times24 = {n_times6[7:0], 2'b0};

  always_comb begin
    first_after = {6'd0, uep_count1} - 10'd1;
    first_pi = uep_pi1;
    profile_count2 = {3'd0, uep_count2};
    profile_count3 = uep_count3;
    profile_count4 = uep_count4;
    profile_pi2 = uep_pi2;
    profile_pi3 = uep_pi3;
    profile_pi4 = uep_pi4;
    if (frame_form != 2'd0) begin
      profile_count3 = 8'd0;
      profile_count4 = 2'd0;
      profile_count2 = 8'd3;
      case ({frame_form == FORM_EEP_A, frame_index[1:0]})
        3'b100: begin
          first_after = n_times6 - 10'd4;
          first_pi = 5'd24;
          profile_pi2 = 5'd23;
        end
        3'b101: begin
          if (frame_n == 7'd1) begin
            first_after = 10'd4;
            first_pi = 5'd13;
            profile_count2 = 8'd1;
            profile_pi2 = 5'd12;
          end else begin
            first_after = n_times2 - 10'd4;
            first_pi = 5'd14;
            profile_count2 = n_times4[7:0] + 8'd3;
            profile_pi2 = 5'd13;
          end
        end
        3'b110: begin
          first_after = n_times6 - 10'd4;
          first_pi = 5'd8;
          profile_pi2 = 5'd7;
        end
        3'b111: begin
          first_after = n_times4 - 10'd4;
          first_pi = 5'd3;
          profile_count2 = n_times2[7:0] + 8'd3;
          profile_pi2 = 5'd2;
        end
        3'b000: begin
          first_after = n_times24 - 10'd4;
          first_pi = 5'd10;
          profile_pi2 = 5'd9;
        end
        3'b001: begin
          first_after = n_times24 - 10'd4;
          first_pi = 5'd6;
          profile_pi2 = 5'd5;
        end
        3'b010: begin
          first_after = n_times24 - 10'd4;
          first_pi = 5'd4;
          profile_pi2 = 5'd3;
        end
        default: begin
          first_after = n_times24 - 10'd4;
          first_pi = 5'd2;
          profile_pi2 = 5'd1;
        end
      endcase
    end
  end

  clock_gate u_gate_profile (
    .clk        (clk),
    .enable     (state == PROFILE),
    .test_enable(scan_en),
    .rst_n      (rst_n),
    .gated_clk  (profile_clk)
  );

  always_ff @(posedge profile_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_position <= '0;
    end else begin
      next_position <= copy_base[9*frame_subch +: 9] + copy_size[9*frame_subch +: 9];
    end
  end

  always_ff @(posedge profile_clk) begin
    later_count2 <= profile_count2;
    later_count3 <= profile_count3;
    later_count4 <= profile_count4;
    later_pi2 <= profile_pi2 - 5'd1;
    later_pi3 <= profile_pi3 - 5'd1;
    later_pi4 <= profile_pi4 - 5'd1;
    frame_route <= copy_route[frame_subch];
  end

  // block walker
  logic [1:0] phase;
  logic [9:0] blocks_after;
  logic [4:0] step;
  logic [4:0] pi_code;
  logic       tail;
  logic       first;
  logic [7:0] phase_count;
  logic [4:0] phase_pi;
  logic       block_end;
  logic       walker_clk;

  always_comb begin
    case (phase)
      2'd0: begin
        phase_count = later_count2;
        phase_pi = later_pi2;
      end
      2'd1: begin
        phase_count = later_count3;
        phase_pi = later_pi3;
      end
      default: begin
        phase_count = {6'd0, later_count4};
        phase_pi = later_pi4;
      end
    endcase
  end

  assign block_end = step == 5'd31;
  assign frame_end = tail & block_end;

  clock_gate u_gate_walker (
    .clk        (clk),
    .enable     (emit | (state == PROFILE)),
    .test_enable(scan_en),
    .rst_n      (rst_n),
    .gated_clk  (walker_clk)
  );

  // blocks_after counts the blocks left after the current one, and pi_code holds PI - 1.
  // the tail runs as the last six steps of a block under PI 8, whose groups of four are all 1100.
  always_ff @(posedge walker_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      blocks_after <= '0;
      step <= '0;
      pi_code <= '0;
      tail <= 1'b0;
      first <= 1'b0;
    end else if (state == PROFILE) begin
      phase <= 2'd0;
      blocks_after <= first_after;
      step <= 5'd0;
      pi_code <= first_pi - 5'd1;
      tail <= 1'b0;
      first <= 1'b1;
    end else begin
      first <= 1'b0;
      if (!block_end) begin
        step <= step + 5'd1;
      end else if (blocks_after != 10'd0) begin
        blocks_after <= blocks_after - 10'd1;
        step <= 5'd0;
      end else if (phase != 2'd3 && phase_count != 8'd0) begin
        phase <= phase + 2'd1;
        blocks_after <= {2'd0, phase_count - 8'd1};
        pi_code <= phase_pi;
        step <= 5'd0;
      end else begin
        tail <= 1'b1;
        pi_code <= 5'd7;
        step <= 5'd26;
      end
    end
  end

  // soft values of the step
  logic [2:0]  step_column;
  logic        column_extra;
  logic [1:0]  take_extra;
  logic [3:0]  position_in_row;
  logic [4:0]  end_in_row;
  logic        needs_next;
  logic [75:0] window;
  logic [75:0] window_shifted;
  logic [15:0] step_values;

  // a step takes 1 + (PI - 1) / 8 values, and one more where bitrev3 of its place among eight steps is at most (PI - 1) mod 8
  assign step_column = {step[0], step[1], step[2]};
  assign column_extra = step_column <= pi_code[2:0];
  assign take_extra = pi_code[4:3] + {1'b0, column_extra};
  assign end_in_row = {1'b0, position_in_row} + {3'd0, take_extra} + 5'd1;
  assign needs_next = end_in_row[4] & (end_in_row[3:0] != 4'd0);

  assign window = {next_data[11:0], head_data};
  assign window_shifted = window >> {position_in_row, 2'b00};

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      step_values[4*lane +: 4] = (2'(lane) <= take_extra) ? window_shifted[4*lane +: 4] : 4'd0;
    end
  end

  assign emit = (state == FRAME) & head_valid & (~needs_next | next_valid) & (~step_valid | step_ready);
  assign head_retire = (emit & (end_in_row[4] | frame_end)) | idle_drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_in_row <= '0;
    end else if (emit) begin
      position_in_row <= frame_end ? 4'd0 : end_in_row[3:0];
    end
  end

  // step register
  logic step_clk;

  clock_gate u_gate_step (
    .clk        (clk),
    .enable     (emit),
    .test_enable(scan_en),
    .rst_n      (rst_n),
    .gated_clk  (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_soft <= '0;
      step_first <= 1'b0;
      step_last <= 1'b0;
      step_subch <= '0;
      step_route <= 1'b0;
      step_gen <= '0;
    end else begin
      step_soft <= step_values;
      step_first <= first;
      step_last <= frame_end;
      step_subch <= frame_subch;
      step_route <= frame_route;
      step_gen <= table_gen;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else if (emit) begin
      step_valid <= 1'b1;
    end else if (step_ready) begin
      step_valid <= 1'b0;
    end
  end

  // frame sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (table_copy) begin
            state <= DIVIDE;
          end else if (head_valid & (|match)) begin
            state <= PROFILE;
          end
        end
        DIVIDE: begin
          if (divide_count == 5'd31) begin
            state <= IDLE;
          end
        end
        PROFILE: begin
          state <= FRAME;
        end
        default: begin
          if (emit & frame_end) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
