package epc_fp_reference;

  // staging write: subnormal to signed zero, any NaN to the quiet NaN
  function automatic logic [31:0] flush(input logic [31:0] x);
    if (x[30:23] == 8'd0) begin
      return {x[31], 31'd0};
    end
    if (x[30:23] == 8'hff && x[22:0] != 23'd0) begin
      return 32'h7fc00000;
    end
    return x;
  endfunction

  // Exact sum in units of 2^-149 on a wide integer, then one rounding.
  function automatic logic [31:0] add(input logic [31:0] a, input logic [31:0] b);
    logic [31:0]  x;
    logic [31:0]  y;
    logic [299:0] x_magnitude;
    logic [299:0] y_magnitude;
    logic [299:0] total;
    logic [299:0] remainder;
    logic [299:0] half;
    logic [299:0] significand;
    logic         sign;
    int           msb;
    int           shift;
    int           exponent;

    x = flush(a);
    y = flush(b);
    if (x == 32'h7fc00000 || y == 32'h7fc00000) begin
      return 32'h7fc00000;
    end
    if (x[30:0] == 31'h7f800000 && y[30:0] == 31'h7f800000) begin
      return (x[31] == y[31]) ? x : 32'h7fc00000;
    end
    if (x[30:0] == 31'h7f800000) begin
      return x;
    end
    if (y[30:0] == 31'h7f800000) begin
      return y;
    end

    x_magnitude = (x[30:23] == 8'd0) ? 300'd0 : (300'({1'b1, x[22:0]}) << (x[30:23] - 1));
    y_magnitude = (y[30:23] == 8'd0) ? 300'd0 : (300'({1'b1, y[22:0]}) << (y[30:23] - 1));
    if (x_magnitude == 300'd0 && y_magnitude == 300'd0) begin
      return {x[31] & y[31], 31'd0};
    end
    if (x[31] == y[31]) begin
      total = x_magnitude + y_magnitude;
      sign = x[31];
    end else if (x_magnitude >= y_magnitude) begin
      total = x_magnitude - y_magnitude;
      sign = x[31];
    end else begin
      total = y_magnitude - x_magnitude;
      sign = y[31];
    end
    if (total == 300'd0) begin
      return 32'd0;
    end

    msb = 0;
    for (int i = 0; i < 300; i++) begin
      if (total[i]) begin
        msb = i;
      end
    end
    // below 2^-126: a subnormal result, flushed
    if (msb < 23) begin
      return {sign, 31'd0};
    end

    shift = msb - 23;
    exponent = msb - 22;
    significand = total >> shift;
    if (shift > 0) begin
      remainder = total & ((300'd1 << shift) - 300'd1);
      half = 300'd1 << (shift - 1);
      if (remainder > half || (remainder == half && significand[0])) begin
        significand = significand + 300'd1;
      end
    end
    if (significand[24]) begin
      significand = significand >> 1;
      exponent = exponent + 1;
    end
    if (exponent >= 255) begin
      return {sign, 8'hff, 23'd0};
    end
    return {sign, 8'(exponent), significand[22:0]};
  endfunction

  function automatic logic [15:0] bf16(input logic [31:0] x);
    logic [16:0] upper;

    if (x[30:23] == 8'hff && x[22:0] != 23'd0) begin
      return 16'h7fc0;
    end
    upper = {1'b0, x[31:16]};
    if (x[15:0] > 16'h8000 || (x[15:0] == 16'h8000 && x[16])) begin
      upper = upper + 17'd1;
    end
    return upper[15:0];
  endfunction

endpackage
