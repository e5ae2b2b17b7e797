module epc_bf16_round (
  input  logic [31:0] fp32,
  output logic [15:0] bf16
);

  logic        nan;
  logic        round_up;
  logic [15:0] rounded;

  assign nan = (fp32[30:23] == 8'hff) & (fp32[22:0] != 23'd0);

  // A carry out of the fraction steps into the exponent, so the largest
  // finite value rounds up to infinity without a separate check.
  assign round_up = fp32[15] & ((fp32[14:0] != 15'd0) | fp32[16]);
  assign rounded = fp32[31:16] + {15'd0, round_up};

  assign bf16 = nan ? 16'h7fc0 : rounded;

endmodule
