module msc_out #(
  parameter int DEPTH = 64
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic byte_valid,
  input  logic [7:0] byte_data,
  input  logic [1:0] byte_subch,
  output logic [7:0] msc_data,
  output logic msc_valid,
  output logic [1:0] msc_tag,
  input  logic msc_ready,
  output logic ev_overrun
);

  localparam int ADDR_BITS = $clog2(DEPTH);

  logic [ADDR_BITS:0]   write_ptr;
  logic [ADDR_BITS:0]   read_ptr;
  logic                 empty;
  logic                 full;
  logic                 push;
  logic                 pop;
  logic [9:0]           entries [DEPTH];

  assign empty = write_ptr == read_ptr;
  // full is taken before this edge's pop, so a byte that meets a full buffer is dropped even while one leaves
  assign full = (write_ptr[ADDR_BITS] != read_ptr[ADDR_BITS]) & (write_ptr[ADDR_BITS-1:0] == read_ptr[ADDR_BITS-1:0]);
  assign push = byte_valid & ~full;
  assign pop = ~empty & (~msc_valid | msc_ready);

  // storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic       entry_clk;
    logic [9:0] entry;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (push & (write_ptr[ADDR_BITS-1:0] == ADDR_BITS'(i))),
      .test_enable(scan_en),
      .rst_n      (rst_n),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {byte_subch, byte_data};
    end

    assign entries[i] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
    end
  end

  // port registers
  logic out_clk;

  clock_gate u_gate_out (
    .clk        (clk),
    .enable     (pop),
    .test_enable(scan_en),
    .rst_n      (rst_n),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      msc_tag <= '0;
      msc_data <= '0;
    end else begin
      {msc_tag, msc_data} <= entries[read_ptr[ADDR_BITS-1:0]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      msc_valid <= 1'b0;
      ev_overrun <= 1'b0;
    end else begin
      if (pop) begin
        msc_valid <= 1'b1;
      end else if (msc_ready) begin
        msc_valid <= 1'b0;
      end
      ev_overrun <= byte_valid & full;
    end
  end

endmodule
