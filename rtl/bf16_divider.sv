// Correctly rounded division of an FP32 output value by the FP32 row sum, to BF16.
// The significand quotient is normalized to [1, 2) in the first stage, and eight more
// quotient bits come from radix-4 restoring division, two per stage. The remainder gives an
// exact sticky bit, so rounding to nearest even is correct, also into the BF16 subnormals.
// A zero dividend gives +0, and the divisor is always positive and normal.
module bf16_divider (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic        in_last,
  input  logic [31:0] dividend,
  input  logic [31:0] divisor,
  output logic        out_valid,
  output logic        out_last,
  output logic [15:0] quotient,
  output logic        busy
);

  localparam int STAGES = 6;

  // One radix-4 restoring step: {two quotient bits, next remainder}; the remainder stays
  // below the divisor. The three trial subtractions run in parallel.
  function automatic logic [25:0] divide_step(input logic [23:0] remainder, input logic [23:0] divisor_significand,
                                              input logic [25:0] divisor_triple);
    logic [25:0] quadrupled;
    logic [26:0] minus_one;
    logic [26:0] minus_two;
    logic [26:0] minus_three;

    quadrupled = {remainder, 2'b00};
    minus_one = {1'b0, quadrupled} - {3'd0, divisor_significand};
    minus_two = {1'b0, quadrupled} - {2'd0, divisor_significand, 1'b0};
    minus_three = {1'b0, quadrupled} - {1'b0, divisor_triple};
    if (!minus_three[26]) begin
      return {2'd3, minus_three[23:0]};
    end
    if (!minus_two[26]) begin
      return {2'd2, minus_two[23:0]};
    end
    if (!minus_one[26]) begin
      return {2'd1, minus_one[23:0]};
    end
    return {2'd0, quadrupled[23:0]};
  endfunction

  // Valid and last flags
  logic [STAGES-1:0] valid_q;
  logic [STAGES-1:0] last_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      last_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-2:0], in_valid};
      last_q <= {last_q[STAGES-2:0], in_valid && in_last};
    end
  end

  assign out_valid = valid_q[STAGES-1];
  assign out_last = last_q[STAGES-1];
  assign busy = |valid_q;

  // Stage 1: significands, leading quotient bit, exponent
  logic [23:0] dividend_significand;
  logic [23:0] divisor_significand;
  logic [24:0] direct_difference;
  logic [24:0] doubled_difference;
  logic        dividend_smaller;

  assign dividend_significand = {1'b1, dividend[22:0]};
  assign divisor_significand = {1'b1, divisor[22:0]};
  assign direct_difference = {1'b0, dividend_significand} - {1'b0, divisor_significand};
  assign doubled_difference = {dividend_significand, 1'b0} - {1'b0, divisor_significand};
  assign dividend_smaller = direct_difference[24];

  logic [23:0] remainder_1q;
  logic [22:0] divisor_1q;
  logic [25:0] triple_1q;
  logic [9:0]  exponent_1q;
  logic        sign_1q;
  logic        zero_1q;

  always_ff @(posedge clk) begin
    remainder_1q <= dividend_smaller ? doubled_difference[23:0] : direct_difference[23:0];
    divisor_1q <= divisor[22:0];
    triple_1q <= {2'd0, divisor_significand} + {1'b0, divisor_significand, 1'b0};
    exponent_1q <= {2'd0, dividend[30:23]} - {2'd0, divisor[30:23]} + 10'd127 - {9'd0, dividend_smaller};
    sign_1q <= dividend[31];
    zero_1q <= (dividend[30:23] == 8'd0);
  end

  // Stage 2: quotient bits 1 and 2
  logic [25:0] step_2;

  assign step_2 = divide_step(remainder_1q, {1'b1, divisor_1q}, triple_1q);

  logic [23:0] remainder_2q;
  logic [22:0] divisor_2q;
  logic [25:0] triple_2q;
  logic [1:0]  bits_2q;
  logic [9:0]  exponent_2q;
  logic        sign_2q;
  logic        zero_2q;

  always_ff @(posedge clk) begin
    remainder_2q <= step_2[23:0];
    divisor_2q <= divisor_1q;
    triple_2q <= triple_1q;
    bits_2q <= step_2[25:24];
    exponent_2q <= exponent_1q;
    sign_2q <= sign_1q;
    zero_2q <= zero_1q;
  end

  // Stage 3: quotient bits 3 and 4
  logic [25:0] step_3;

  assign step_3 = divide_step(remainder_2q, {1'b1, divisor_2q}, triple_2q);

  logic [23:0] remainder_3q;
  logic [22:0] divisor_3q;
  logic [25:0] triple_3q;
  logic [3:0]  bits_3q;
  logic [9:0]  exponent_3q;
  logic        sign_3q;
  logic        zero_3q;

  always_ff @(posedge clk) begin
    remainder_3q <= step_3[23:0];
    divisor_3q <= divisor_2q;
    triple_3q <= triple_2q;
    bits_3q <= {bits_2q, step_3[25:24]};
    exponent_3q <= exponent_2q;
    sign_3q <= sign_2q;
    zero_3q <= zero_2q;
  end

  // Stage 4: quotient bits 5 and 6
  logic [25:0] step_4;

  assign step_4 = divide_step(remainder_3q, {1'b1, divisor_3q}, triple_3q);

  logic [23:0] remainder_4q;
  logic [22:0] divisor_4q;
  logic [25:0] triple_4q;
  logic [5:0]  bits_4q;
  logic [9:0]  exponent_4q;
  logic        sign_4q;
  logic        zero_4q;

  always_ff @(posedge clk) begin
    remainder_4q <= step_4[23:0];
    divisor_4q <= divisor_3q;
    triple_4q <= triple_3q;
    bits_4q <= {bits_3q, step_4[25:24]};
    exponent_4q <= exponent_3q;
    sign_4q <= sign_3q;
    zero_4q <= zero_3q;
  end

  // Stage 5: quotient bits 7 and 8, rounding position
  logic [25:0] step_5;
  logic        subnormal;

  assign step_5 = divide_step(remainder_4q, {1'b1, divisor_4q}, triple_4q);
  assign subnormal = exponent_4q[9] || (exponent_4q == 10'd0);

  logic [8:0]  quotient_5q;
  logic [23:0] remainder_5q;
  logic [3:0]  shift_5q;
  logic [7:0]  exponent_5q;
  logic [7:0]  exponent_next_5q;
  logic        subnormal_5q;
  logic        sign_5q;
  logic        zero_5q;

  always_ff @(posedge clk) begin
    quotient_5q <= {1'b1, bits_4q, step_5[25:24]};
    remainder_5q <= step_5[23:0];
    shift_5q <= subnormal ? 4'(10'd2 - exponent_4q) : 4'd1;
    exponent_5q <= exponent_4q[7:0];
    exponent_next_5q <= exponent_4q[7:0] + 8'd1;
    subnormal_5q <= subnormal;
    sign_5q <= sign_4q;
    zero_5q <= zero_4q;
  end

  // Stage 6: round to nearest even at the selected position and pack
  logic [8:0] kept;
  logic [8:0] round_word;
  logic [8:0] dropped_mask;
  logic       round_bit;
  logic       sticky;
  logic       increment;
  logic [8:0] rounded;
  logic [7:0] exponent;

  assign kept = quotient_5q >> shift_5q;
  assign round_word = quotient_5q >> (shift_5q - 4'd1);
  assign round_bit = round_word[0];
  assign dropped_mask = (9'd1 << (shift_5q - 4'd1)) - 9'd1;
  assign sticky = (remainder_5q != 24'd0) || ((quotient_5q & dropped_mask) != 9'd0);
  assign increment = round_bit && (sticky || kept[0]);
  assign rounded = kept + {8'd0, increment};

  // A subnormal that rounds up to 2^-126 becomes the smallest normal through bit 7
  always_comb begin
    if (subnormal_5q) begin
      exponent = {7'd0, rounded[7]};
    end else if (rounded[8]) begin
      exponent = exponent_next_5q;
    end else begin
      exponent = exponent_5q;
    end
  end

  always_ff @(posedge clk) begin
    if (zero_5q || (rounded == 9'd0)) begin
      quotient <= 16'd0;
    end else begin
      quotient <= {sign_5q, exponent, rounded[6:0]};
    end
  end

endmodule
