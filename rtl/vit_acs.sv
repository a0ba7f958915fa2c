module vit_acs (
  input  logic [10:0] pm0,
  input  logic [10:0] pm1,
  input  logic [5:0]  bm0,
  input  logic [5:0]  bm1,
  input  logic [6:0]  bm_diff,
  output logic [10:0] pm_new,
  output logic        decision
);

  logic [10:0] candidate0;
  logic [10:0] candidate1;
  logic [10:0] addend;
  logic [10:0] save_sum;
  logic [9:0]  save_carry;
  logic [10:0] difference;

  // candidates
  assign candidate0 = pm0 + {5'd0, bm0};
  assign candidate1 = pm1 + {5'd0, bm1};

  // pm1 - pm0 + bm_diff kept in carry-save form, so the compare runs beside the two adders
  assign addend = {{4{bm_diff[6]}}, bm_diff};
  assign save_sum = pm1 ^ ~pm0 ^ addend;
  assign save_carry = (pm1[9:0] & ~pm0[9:0]) | (pm1[9:0] & addend[9:0]) | (~pm0[9:0] & addend[9:0]);
  assign difference = save_sum + {save_carry, 1'b1};

  // the odd predecessor wins when candidate1 - candidate0 lies in 1024 to 2047, a tie keeps the even one
  assign decision = (difference >= 11'd1024);
  assign pm_new = decision ? candidate1 : candidate0;

endmodule
