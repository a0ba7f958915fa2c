module descramble (
  input  logic clk,
  input  logic rst_n,
  input  logic bit_valid,
  input  logic bit_value,
  input  logic bit_first,
  input  logic bit_last,
  input  logic [1:0] bit_subch,
  input  logic bit_route,
  input  logic [1:0] bit_gen,
  output logic byte_valid,
  output logic [7:0] byte_data,
  output logic byte_first,
  output logic byte_last,
  output logic [1:0] byte_subch,
  output logic byte_route,
  output logic [1:0] byte_gen
);

  // prbs x^9 + x^5 + 1, all ones at the first bit of a frame
  logic [8:0] prbs;
  logic [8:0] prbs_now;
  logic       prbs_bit;
  logic       data_bit;

  assign prbs_now = bit_first ? 9'h1ff : prbs;
  assign prbs_bit = prbs_now[8] ^ prbs_now[4];
  assign data_bit = bit_value ^ prbs_bit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prbs <= 9'h1ff;
    end else if (bit_valid) begin
      prbs <= {prbs_now[7:0], prbs_bit};
    end
  end

  // byte packing, first bit in the msb
  logic [2:0] bit_count;
  logic [6:0] shift;
  logic       frame_first;
  logic       byte_done;

  assign byte_done = bit_valid & (bit_count == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_count <= '0;
      frame_first <= 1'b0;
    end else if (bit_valid) begin
      bit_count <= bit_count + 3'd1;
      if (bit_first) begin
        frame_first <= 1'b1;
      end else if (byte_done) begin
        frame_first <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bit_valid) begin
      shift <= {shift[5:0], data_bit};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_valid <= 1'b0;
    end else begin
      byte_valid <= byte_done;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_first <= 1'b0;
      byte_last <= 1'b0;
      byte_subch <= '0;
      byte_route <= 1'b0;
      byte_gen <= '0;
    end else if (byte_done) begin
      byte_first <= frame_first;
      byte_last <= bit_last;
      byte_subch <= bit_subch;
      byte_route <= bit_route;
      byte_gen <= bit_gen;
    end
  end

  always_ff @(posedge clk) begin
    if (byte_done) begin
      byte_data <= {shift, data_bit};
    end
  end

endmodule
