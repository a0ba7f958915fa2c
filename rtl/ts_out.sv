module ts_out (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic [7:0] in_data,
  input  logic in_start,
  input  logic in_error,
  output logic [7:0] ts_data,
  output logic ts_valid,
  output logic ts_start,
  output logic ts_error
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ts_valid <= 1'b0;
      ts_start <= 1'b0;
      ts_error <= 1'b0;
    end else begin
      ts_valid <= in_valid;
      ts_start <= in_valid & in_start;
      ts_error <= in_valid & in_error;
    end
  end

  // data holds between bytes and is cleared by reset, so the port never shows an unknown value
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ts_data <= '0;
    end else if (in_valid) begin
      ts_data <= in_data;
    end
  end

endmodule
