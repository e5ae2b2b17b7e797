module epc_fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // stage 1: classify, order by magnitude, exponent difference

  logic        a_zero;
  logic        b_zero;
  logic        a_max;
  logic        b_max;
  logic        a_nan;
  logic        b_nan;
  logic        a_inf;
  logic        b_inf;
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic [7:0]  a_minus_b;
  logic [7:0]  b_minus_a;
  logic [4:0]  a_minus_b_shift;
  logic [4:0]  b_minus_a_shift;
  logic        a_larger;
  logic        effective_subtract;
  logic        special_nan;
  logic        special_inf;
  logic        special_zero;
  logic        special_sign;

  // Subnormal operands have a zero exponent field and are treated as zero
  // with their sign, so no path below ever sees a denormal significand.
  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_max = a[30:23] == 8'hff;
  assign b_max = b[30:23] == 8'hff;
  assign a_nan = a_max & (a[22:0] != 23'd0);
  assign b_nan = b_max & (b[22:0] != 23'd0);
  assign a_inf = a_max & (a[22:0] == 23'd0);
  assign b_inf = b_max & (b[22:0] == 23'd0);
  assign a_significand = a_zero ? 24'd0 : {1'b1, a[22:0]};
  assign b_significand = b_zero ? 24'd0 : {1'b1, b[22:0]};

  // both differences saturate at 31, beyond which every bit lands in the sticky bit
  assign a_minus_b = a[30:23] - b[30:23];
  assign b_minus_a = b[30:23] - a[30:23];
  assign a_minus_b_shift = (a_minus_b[7:5] != 3'd0) ? 5'd31 : a_minus_b[4:0];
  assign b_minus_a_shift = (b_minus_a[7:5] != 3'd0) ? 5'd31 : b_minus_a[4:0];
  assign a_larger = a[30:0] >= b[30:0];
  assign effective_subtract = a[31] ^ b[31];

  assign special_nan = a_nan | b_nan | (a_inf & b_inf & effective_subtract);
  assign special_inf = a_inf | b_inf;
  assign special_zero = a_zero & b_zero;
  assign special_sign = special_inf ? (a_inf ? a[31] : b[31]) : (a[31] & b[31]);

  logic        align_subtract;
  logic        align_sign;
  logic [7:0]  align_exponent;
  logic [22:0] align_big;
  logic [23:0] align_small;
  logic [4:0]  align_shift;
  logic        align_nan;
  logic        align_inf;
  logic        align_zero;
  logic        align_special_sign;

  always_ff @(posedge clk) begin
    align_subtract <= effective_subtract;
    align_sign <= a_larger ? a[31] : b[31];
    align_exponent <= a_larger ? a[30:23] : b[30:23];
    align_big <= a_larger ? a[22:0] : b[22:0];
    align_small <= a_larger ? b_significand : a_significand;
    align_shift <= a_larger ? a_minus_b_shift : b_minus_a_shift;
    align_nan <= special_nan;
    align_inf <= special_inf;
    align_zero <= special_zero;
    align_special_sign <= special_sign;
  end

  // stage 2: align the smaller significand, add or subtract

  logic [25:0] small_extended;
  logic [25:0] small_shifted;
  logic [25:0] shifted_out_mask;
  logic        sticky;
  logic [26:0] big_aligned;
  logic [26:0] small_aligned;
  logic [27:0] raw_sum;

  assign small_extended = {align_small, 2'b00};
  assign small_shifted = small_extended >> align_shift;
  assign shifted_out_mask = ~(26'h3ffffff << align_shift);
  assign sticky = (small_extended & shifted_out_mask) != 26'd0;
  assign big_aligned = {1'b1, align_big, 3'b000};
  assign small_aligned = {small_shifted, sticky};
  assign raw_sum = {1'b0, big_aligned} + ({28{align_subtract}} ^ {1'b0, small_aligned}) + {27'd0, align_subtract};

  logic [27:0] norm_sum;
  logic        norm_sign;
  logic [7:0]  norm_exponent;
  logic        norm_special;
  logic        norm_nan;
  logic        norm_inf;
  logic        norm_special_sign;

  always_ff @(posedge clk) begin
    norm_sum <= raw_sum;
    norm_sign <= align_sign;
    norm_exponent <= align_exponent;
    norm_special <= align_nan | align_inf | align_zero;
    norm_nan <= align_nan;
    norm_inf <= align_inf;
    norm_special_sign <= align_special_sign;
  end

  // stage 3: normalize, round to nearest even, special values

  // A sum that needs a left shift of two or more comes from a subtraction of
  // operands whose exponents differ by at most one. Such a sum is exact, so
  // the long normalization shift and the rounding sit on separate paths and
  // only meet at the final select.

  logic [22:0] round_fraction;
  logic        round_guard;
  logic        round_sticky;
  logic [7:0]  round_exponent;
  logic        round_up;
  logic [30:0] rounded;
  logic        round_overflow;
  logic        round_underflow;

  always_comb begin
    if (norm_sum[27]) begin
      round_fraction = norm_sum[26:4];
      round_guard = norm_sum[3];
      round_sticky = norm_sum[2:0] != 3'd0;
      round_exponent = norm_exponent + 8'd1;
    end else if (norm_sum[26]) begin
      round_fraction = norm_sum[25:3];
      round_guard = norm_sum[2];
      round_sticky = norm_sum[1:0] != 2'd0;
      round_exponent = norm_exponent;
    end else begin
      round_fraction = norm_sum[24:2];
      round_guard = norm_sum[1];
      round_sticky = norm_sum[0];
      round_exponent = norm_exponent - 8'd1;
    end
  end

  assign round_up = round_guard & (round_sticky | round_fraction[0]);
  assign rounded = {round_exponent, round_fraction} + {30'd0, round_up};
  assign round_overflow = norm_sum[27] & (norm_exponent == 8'hfe);
  assign round_underflow = ~norm_sum[27] & ~norm_sum[26] & (norm_exponent == 8'h01);

  logic        near;
  logic [4:0]  leading_zeros;
  logic [22:0] near_fraction;
  logic [8:0]  near_exponent;
  logic        near_exact_zero;
  logic        near_underflow;

  assign near = norm_sum[27:25] == 3'b000;

  always_comb begin
    leading_zeros = 5'd25;
    for (int i = 0; i < 25; i++) begin
      if (norm_sum[i]) begin
        leading_zeros = 5'(24 - i);
      end
    end
  end

  assign near_fraction = norm_sum[23:1] << leading_zeros;
  assign near_exponent = {1'b0, norm_exponent} - 9'd2 - {4'd0, leading_zeros};
  assign near_exact_zero = norm_sum[24:0] == 25'd0;
  assign near_underflow = near_exponent[8] | (near_exponent[7:0] == 8'd0);

  logic [31:0] result;

  always_comb begin
    if (norm_special) begin
      result = {~norm_nan & norm_special_sign, {8{norm_nan | norm_inf}}, norm_nan, 22'd0};
    end else if (near) begin
      if (near_exact_zero) begin
        result = 32'd0;
      end else if (near_underflow) begin
        result = {norm_sign, 31'd0};
      end else begin
        result = {norm_sign, near_exponent[7:0], near_fraction};
      end
    end else if (round_overflow) begin
      result = {norm_sign, 8'hff, 23'd0};
    end else if (round_underflow) begin
      result = {norm_sign, 31'd0};
    end else begin
      result = {norm_sign, rounded};
    end
  end

  always_ff @(posedge clk) begin
    sum <= result;
  end

endmodule
