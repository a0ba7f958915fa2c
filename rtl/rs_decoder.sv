module rs_decoder (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic in_valid,
  input  logic [7:0] in_data,
  input  logic in_start,
  output logic out_valid,
  output logic [7:0] out_data,
  output logic out_start,
  output logic out_error,
  output logic ev_corrected,
  output logic ev_uncorrectable
);

  localparam logic [7:0] LAST_BYTE = 8'd203;
  localparam logic [7:0] LAST_DATA_BYTE = 8'd187;
  localparam logic [7:0] CHIEN_START = 8'd204;
  localparam logic [4:0] MAX_ERRORS = 5'd8;

  // a^15 down to a^0, a^i in bits 8i + 7 to 8i
  localparam logic [127:0] POWER = {
    8'h26, 8'h13, 8'h87, 8'hcd, 8'he8, 8'h74, 8'h3a, 8'h1d,
    8'h80, 8'h40, 8'h20, 8'h10, 8'h08, 8'h04, 8'h02, 8'h01
  };

  typedef enum logic [3:0] {
    IDLE,
    SYNDROME_READ,
    SYNDROME,
    DISCREPANCY,
    UPDATE,
    OMEGA,
    CHIEN,
    INVERT,
    OUTPUT_READ,
    OUTPUT
  } state_t;

  // codeword buffer writes
  logic       write_active;
  logic       write_half;
  logic [7:0] write_count;
  logic [7:0] low_byte;
  logic       take;
  logic [7:0] byte_index;
  logic       write_word;
  logic       codeword_done;
  logic       write_clk;

  assign take = in_valid & (in_start | write_active);
  assign byte_index = in_start ? 8'd0 : write_count;
  assign write_word = take & byte_index[0];
  assign codeword_done = take & (byte_index == LAST_BYTE);

  clock_gate u_gate_write (
    .clk        (clk),
    .enable     (take),
    .test_enable(scan_en),
    .rst_n      (rst_n),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_active <= 1'b0;
      write_half <= 1'b0;
      write_count <= '0;
    end else begin
      write_active <= ~codeword_done;
      write_half <= write_half ^ codeword_done;
      write_count <= byte_index + 8'd1;
    end
  end

  // the even byte waits here for its odd partner
  always_ff @(posedge write_clk) begin
    low_byte <= in_data;
  end

  // engine control
  state_t     state;
  logic       engine_half;
  logic [7:0] position;
  logic [3:0] step;
  logic [3:0] round;
  logic [4:0] length;
  logic [3:0] root_count;
  logic [3:0] list_pointer;

  logic [7:0]  syndrome [16];
  logic [7:0]  lambda [9];
  logic [7:0]  auxiliary [9];
  logic [7:0]  auxiliary_last;
  logic [7:0]  omega [8];
  logic [7:0]  accumulator;
  logic [7:0]  factor;
  logic [7:0]  error_position [8];
  logic [7:0]  error_value [8];

  logic        start_engine;
  logic        last_step;
  logic        last_invert;
  logic [7:0]  position_next;
  logic [4:0]  syndrome_index;
  logic [7:0]  syndrome_term;
  logic        change;
  logic [4:0]  length_next;
  logic [7:0]  lambda_sum;
  logic [7:0]  lambda_odd;
  logic [7:0]  omega_sum;
  logic        root;
  logic        invert_now;
  logic        chien_step;
  logic        failed;
  logic        correct_byte;
  logic [2:0]  list_entry;

  assign start_engine = (state == IDLE) && codeword_done;
  assign last_step = (step == 4'd8);
  assign last_invert = (step == 4'd6);
  assign position_next = position + 8'd1;

  // discrepancy and omega terms use S(round - step), zero below S0
  assign syndrome_index = {1'b0, round} - {1'b0, step};
  assign syndrome_term = syndrome_index[4] ? 8'd0 : syndrome[syndrome_index[3:0]];

  assign change = (accumulator != 8'd0) && ({length, 1'b0} <= {2'b00, round});
  assign length_next = change ? {1'b0, round} + 5'd1 - length : length;

  always_comb begin
    lambda_sum = '0;
    for (int k = 0; k < 9; k++) begin
      lambda_sum = lambda_sum ^ lambda[k];
    end
    omega_sum = '0;
    for (int k = 0; k < 8; k++) begin
      omega_sum = omega_sum ^ omega[k];
    end
  end

  assign lambda_odd = lambda[1] ^ lambda[3] ^ lambda[5] ^ lambda[7];

  // positions 204 to 255 stand for x = a^0 to a^51, outside the shortened code
  assign root = (lambda_sum == 8'd0) && (position < CHIEN_START);
  assign invert_now = (state == CHIEN) && root && (position <= LAST_DATA_BYTE);
  assign chien_step = ((state == CHIEN) && !invert_now) || ((state == INVERT) && last_invert);

  assign failed = (length > MAX_ERRORS) || ({1'b0, root_count} != length);

  // shared multipliers
  logic [7:0] product_a;
  logic [7:0] product_b;
  logic [7:0] square;
  logic [7:0] operand_a;
  logic [7:0] operand_b;
  logic [7:0] square_in;
  logic [7:0] auxiliary_prev;

  assign operand_a = (state == INVERT) ? accumulator : lambda[0];
  assign operand_b = (state == DISCREPANCY || state == OMEGA) ? syndrome_term : factor;
  assign auxiliary_prev = (step == 4'd0) ? 8'd0 : auxiliary_last;
  assign square_in = (state == CHIEN) ? lambda_odd : factor;

  gf_mult u_mult_a (
    .a      (operand_a),
    .b      (operand_b),
    .product(product_a)
  );

  gf_mult u_mult_b (
    .a      (accumulator),
    .b      (auxiliary_prev),
    .product(product_b)
  );

  gf_mult u_square (
    .a      (square_in),
    .b      (square_in),
    .product(square)
  );

  // state machine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      engine_half <= 1'b0;
      step <= '0;
      round <= '0;
      length <= '0;
      root_count <= '0;
      list_pointer <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (codeword_done) begin
            state <= SYNDROME_READ;
            engine_half <= write_half;
            step <= '0;
            round <= '0;
            length <= '0;
            root_count <= '0;
            list_pointer <= 4'd8;
          end
        end
        SYNDROME_READ: begin
          state <= SYNDROME;
        end
        SYNDROME: begin
          if (position == LAST_BYTE) begin
            state <= DISCREPANCY;
          end
        end
        DISCREPANCY: begin
          step <= last_step ? 4'd0 : step + 4'd1;
          if (last_step) begin
            state <= UPDATE;
          end
        end
        UPDATE: begin
          step <= last_step ? 4'd0 : step + 4'd1;
          if (last_step) begin
            length <= length_next;
            round <= round + 4'd1;
            if (round == 4'd15 && (length_next == 5'd0 || length_next > MAX_ERRORS)) begin
              state <= OUTPUT_READ;
            end else if (round == 4'd15) begin
              state <= OMEGA;
            end else begin
              state <= DISCREPANCY;
            end
          end
        end
        OMEGA: begin
          step <= last_step ? 4'd0 : step + 4'd1;
          if (last_step) begin
            round <= round + 4'd1;
            if (round == 4'd7) begin
              state <= CHIEN;
            end
          end
        end
        CHIEN: begin
          if (root) begin
            root_count <= root_count + 4'd1;
          end
          if (invert_now) begin
            state <= INVERT;
          end else if (position == LAST_BYTE) begin
            state <= OUTPUT_READ;
          end
        end
        INVERT: begin
          step <= last_invert ? 4'd0 : step + 4'd1;
          if (last_invert) begin
            list_pointer <= list_pointer - 4'd1;
            state <= CHIEN;
          end
        end
        OUTPUT_READ: begin
          state <= OUTPUT;
        end
        OUTPUT: begin
          if (correct_byte) begin
            list_pointer <= list_pointer + 4'd1;
          end
          if (position == LAST_DATA_BYTE) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // byte position: input order in SYNDROME and OUTPUT, Chien position in CHIEN
  logic position_enable;
  logic position_clk;

  assign position_enable = (state == SYNDROME_READ) || (state == SYNDROME) || (state == OUTPUT_READ)
                        || (state == OUTPUT) || ((state == OMEGA) && last_step && (round == 4'd7))
                        || chien_step;

  clock_gate u_gate_position (
    .clk        (clk),
    .enable     (position_enable),
    .test_enable(scan_en),
    .rst_n      (rst_n),
    .gated_clk  (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else if (state == SYNDROME_READ || state == OUTPUT_READ) begin
      position <= '0;
    end else if (state == OMEGA) begin
      position <= CHIEN_START;
    end else begin
      position <= position_next;
    end
  end

  // codeword buffer reads, two bytes a word, even byte in the low half
  logic        read_enable;
  logic [6:0]  read_word;
  logic [15:0] read_data;
  logic [7:0]  read_byte;

  assign read_enable = (state == SYNDROME_READ) || (state == OUTPUT_READ)
                    || ((state == SYNDROME) && position[0] && (position != LAST_BYTE))
                    || ((state == OUTPUT) && position[0] && (position != LAST_DATA_BYTE));
  assign read_word = (state == SYNDROME_READ || state == OUTPUT_READ) ? 7'd0 : position_next[7:1];
  assign read_byte = position[0] ? read_data[15:8] : read_data[7:0];

  sram_2p_256x16 u_buffer (
    .clk       (clk),
    .write     (write_word),
    .write_addr({write_half, byte_index[7:1]}),
    .wdata     ({in_data, low_byte}),
    .read      (read_enable),
    .read_addr ({engine_half, read_word}),
    .rdata     (read_data)
  );

  // syndromes, Horner's rule with the first byte as the highest power
  logic syndrome_clk;
  logic [7:0] syndrome_scaled [16];

  clock_gate u_gate_syndrome (
    .clk        (clk),
    .enable     (state == SYNDROME),
    .test_enable(scan_en),
    .rst_n      (rst_n),
    .gated_clk  (syndrome_clk)
  );

  for (genvar i = 0; i < 16; i++) begin : g_syndrome
    gf_mult u_scale (
      .a      (syndrome[i]),
      .b      (POWER[8 * i +: 8]),
      .product(syndrome_scaled[i])
    );

    always_ff @(posedge syndrome_clk) begin
      syndrome[i] <= ((position == 8'd0) ? 8'd0 : syndrome_scaled[i]) ^ read_byte;
    end
  end

  // locator, rotated through lambda[0] in DISCREPANCY, UPDATE and OMEGA
  logic lambda_clk;
  logic lambda_enable;
  logic [7:0] lambda_scaled [9];

  assign lambda_enable = start_engine || (state == DISCREPANCY) || (state == UPDATE) || (state == OMEGA)
                      || chien_step;

  clock_gate u_gate_lambda (
    .clk        (clk),
    .enable     (lambda_enable),
    .test_enable(scan_en),
    .rst_n      (rst_n),
    .gated_clk  (lambda_clk)
  );

  for (genvar k = 0; k < 9; k++) begin : g_lambda
    gf_mult u_scale (
      .a      (lambda[k]),
      .b      (POWER[8 * k +: 8]),
      .product(lambda_scaled[k])
    );
  end

  always_ff @(posedge lambda_clk) begin
    for (int k = 0; k < 9; k++) begin
      if (state == IDLE) begin
        lambda[k] <= (k == 0) ? 8'd1 : 8'd0;
      end else if (state == CHIEN || state == INVERT) begin
        lambda[k] <= lambda_scaled[k];
      end else if (k < 8) begin
        lambda[k] <= lambda[k + 1];
      end else if (state == UPDATE) begin
        lambda[k] <= product_a ^ product_b;
      end else begin
        lambda[k] <= lambda[0];
      end
    end
  end

  // auxiliary polynomial B, shifted by x as it rotates
  logic auxiliary_clk;

  clock_gate u_gate_auxiliary (
    .clk        (clk),
    .enable     (start_engine || (state == UPDATE)),
    .test_enable(scan_en),
    .rst_n      (rst_n),
    .gated_clk  (auxiliary_clk)
  );

  always_ff @(posedge auxiliary_clk) begin
    for (int k = 0; k < 9; k++) begin
      if (state == IDLE) begin
        auxiliary[k] <= (k == 0) ? 8'd1 : 8'd0;
      end else if (k < 8) begin
        auxiliary[k] <= auxiliary[k + 1];
      end else begin
        auxiliary[k] <= change ? lambda[0] : auxiliary_prev;
      end
    end
    auxiliary_last <= auxiliary[0];
  end

  // evaluator, shifted in one coefficient per OMEGA round
  logic omega_clk;
  logic [7:0] omega_scaled [8];

  clock_gate u_gate_omega (
    .clk        (clk),
    .enable     (((state == OMEGA) && last_step) || chien_step),
    .test_enable(scan_en),
    .rst_n      (rst_n),
    .gated_clk  (omega_clk)
  );

  for (genvar k = 0; k < 8; k++) begin : g_omega
    gf_mult u_scale (
      .a      (omega[k]),
      .b      (POWER[8 * k +: 8]),
      .product(omega_scaled[k])
    );
  end

  always_ff @(posedge omega_clk) begin
    for (int k = 0; k < 8; k++) begin
      if (state != OMEGA) begin
        omega[k] <= omega_scaled[k];
      end else if (k < 7) begin
        omega[k] <= omega[k + 1];
      end else begin
        omega[k] <= accumulator ^ product_a;
      end
    end
  end

  // accumulator: discrepancy, omega coefficient, then error value
  logic accumulator_clk;

  clock_gate u_gate_accumulator (
    .clk        (clk),
    .enable     ((state == DISCREPANCY) || (state == OMEGA) || invert_now || (state == INVERT)),
    .test_enable(scan_en),
    .rst_n      (rst_n),
    .gated_clk  (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    if (state == CHIEN) begin
      accumulator <= omega_sum;
    end else if (state == INVERT) begin
      accumulator <= product_a;
    end else begin
      accumulator <= ((step == 4'd0) ? 8'd0 : accumulator) ^ product_a;
    end
  end

  // factor: gamma in Berlekamp-Massey, then the powers of the divisor
  logic factor_clk;
  logic factor_enable;

  assign factor_enable = start_engine || ((state == UPDATE) && last_step && change) || invert_now
                      || (state == INVERT);

  clock_gate u_gate_factor (
    .clk        (clk),
    .enable     (factor_enable),
    .test_enable(scan_en),
    .rst_n      (rst_n),
    .gated_clk  (factor_clk)
  );

  // omega(x) / lambda_odd(x) = omega(x) * lambda_odd(x)^254, built from squares
  always_ff @(posedge factor_clk) begin
    if (state == IDLE) begin
      factor <= 8'd1;
    end else if (state == UPDATE) begin
      factor <= accumulator;
    end else begin
      factor <= square;
    end
  end

  // error list, pushed in output order, read from list_pointer
  logic list_clk;

  clock_gate u_gate_list (
    .clk        (clk),
    .enable     ((state == INVERT) && last_invert),
    .test_enable(scan_en),
    .rst_n      (rst_n),
    .gated_clk  (list_clk)
  );

  always_ff @(posedge list_clk) begin
    for (int k = 0; k < 7; k++) begin
      error_position[k] <= error_position[k + 1];
      error_value[k] <= error_value[k + 1];
    end
    error_position[7] <= position;
    error_value[7] <= product_a;
  end

  // output
  logic output_clk;

  assign list_entry = list_pointer[2:0];
  assign correct_byte = (state == OUTPUT) && !failed && !list_pointer[3]
                     && (error_position[list_entry] == position);

  clock_gate u_gate_output (
    .clk        (clk),
    .enable     (state == OUTPUT),
    .test_enable(scan_en),
    .rst_n      (rst_n),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_data <= read_byte ^ (correct_byte ? error_value[list_entry] : 8'd0);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
      out_error <= 1'b0;
      ev_corrected <= 1'b0;
      ev_uncorrectable <= 1'b0;
    end else begin
      out_valid <= (state == OUTPUT);
      out_start <= (state == OUTPUT) && (position == 8'd0);
      out_error <= (state == OUTPUT) && failed;
      ev_corrected <= (state == OUTPUT) && (position == 8'd0) && !failed && (length != 5'd0);
      ev_uncorrectable <= (state == OUTPUT) && (position == 8'd0) && failed;
    end
  end

endmodule
