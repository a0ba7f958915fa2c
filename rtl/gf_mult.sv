module gf_mult (
  input  logic [7:0] a,
  input  logic [7:0] b,
  output logic [7:0] product
);

  // x^8 = x^4 + x^3 + x^2 + 1
  localparam logic [7:0] REDUCE = 8'h1d;

  function automatic logic [7:0] multiply(input logic [7:0] left, input logic [7:0] right);
    logic [14:0] wide;
    wide = '0;
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        wide[i + j] = wide[i + j] ^ (left[i] & right[j]);
      end
    end
    for (int k = 14; k >= 8; k--) begin
      wide[k - 8 +: 8] = wide[k - 8 +: 8] ^ (REDUCE & {8{wide[k]}});
    end
    return wide[7:0];
  endfunction

  assign product = multiply(a, b);

endmodule
