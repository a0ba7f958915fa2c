module tdi_bank (
  input  logic clk,
  input  logic rst_n,
  input  logic req,
  input  logic write,
  input  logic [10:0] addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // request registers drive the macro pins directly
  logic        mem_enable;
  logic        mem_write;
  logic        mem_read;
  logic [10:0] mem_addr;
  logic [63:0] mem_wdata;
  logic [63:0] mem_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable <= 1'b0;
      mem_write <= 1'b0;
      mem_read <= 1'b0;
    end else begin
      mem_enable <= req;
      mem_write <= req && write;
      mem_read <= req && !write;
    end
  end

  always_ff @(posedge clk) begin
    if (req) begin
      mem_addr <= addr;
    end
  end

  always_ff @(posedge clk) begin
    if (req && write) begin
      mem_wdata <= wdata;
    end
  end

  sram_1p_2048x64 u_sram (
    .clk   (clk),
    .enable(mem_enable),
    .write (mem_write),
    .read  (mem_read),
    .addr  (mem_addr),
    .wdata (mem_wdata),
    .rdata (mem_rdata)
  );

  // the macro holds its output until the next read, so this register loads
  // every cycle and nothing sits between it and the macro
  always_ff @(posedge clk) begin
    rdata <= mem_rdata;
  end

endmodule
