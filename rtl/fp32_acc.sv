// FP32 accumulation of one output dimension: RNE_FP32(old * 2^-shift + sum * 2^-18).
// The rescaled old value is aligned into a 64-bit two's-complement window whose least
// significant bit is 2^-43, with one sticky bit below it, and the exact fixed-point sum is
// added there; the window is exact wherever the result's rounding position needs it, so the
// result is rounded once. A zero sum passes the rescaled old value through unchanged: its
// significand enters the window at the top and its exponent bypasses the leading-zero count,
// because the window cannot hold an old value below 2^-20 exactly. Old values stay below 2^18.
module fp32_acc (
  input  logic        clk,
  input  logic        old_zero,
  input  logic [31:0] old_value,
  input  logic [7:0]  old_shift,
  input  logic [31:0] sum,
  output logic [31:0] result
);

  // Rescale of the old value
  logic [8:0] scaled_exponent;
  logic       addend_zero;
  logic       sum_zero;

  assign scaled_exponent = {1'b0, old_value[30:23]} - {1'b0, old_shift};
  assign addend_zero = old_zero || (old_value[30:23] == 8'd0) || scaled_exponent[8] || (scaled_exponent == 9'd0);
  assign sum_zero = (sum == 32'd0);

  // Alignment: biased exponent 144 puts the significand's LSB at window bit 38
  logic [7:0]  right_shift;
  logic [61:0] placed;
  logic [61:0] aligned;
  logic [4:0]  trailing_zeros;
  logic        sticky;

  assign right_shift = 8'd144 - scaled_exponent[7:0];
  assign placed = {1'b0, 1'b1, old_value[22:0], 37'd0};
  assign aligned = placed >> right_shift;

  always_comb begin
    trailing_zeros = 5'd23;
    for (int bit_index = 22; bit_index >= 0; bit_index--) begin
      if (old_value[bit_index]) begin
        trailing_zeros = 5'(bit_index);
      end
    end
  end

  assign sticky = {1'b0, right_shift} > (9'd37 + {4'd0, trailing_zeros});

  // Stage 1: addend in the window, sum, exponent for the pass-through case
  logic [62:0] addend_q;
  logic        addend_sign_q;
  logic [31:0] sum_q;
  logic        sum_zero_q;
  logic [7:0]  pass_exponent_q;

  always_ff @(posedge clk) begin
    if (addend_zero) begin
      addend_q <= 63'd0;
    end else if (sum_zero) begin
      addend_q <= {1'b1, old_value[22:0], 39'd0};
    end else begin
      addend_q <= {aligned, sticky};
    end
    addend_sign_q <= old_value[31] && !addend_zero;
    sum_q <= sum;
    sum_zero_q <= sum_zero;
    pass_exponent_q <= scaled_exponent[7:0];
  end

  // Stage 2: exact sum in two's complement, and its negation from the complemented operands
  logic [63:0] sum_placed;
  logic [63:0] addend_signed;
  logic [63:0] addend_negated;

  assign sum_placed = {{6{sum_q[31]}}, sum_q, 26'd0};
  assign addend_signed = {1'b0, addend_q} ^ {64{addend_sign_q}};
  assign addend_negated = ~addend_signed;

  logic [63:0] total_q;
  logic [63:0] negated_total_q;
  logic        sum_zero_2q;
  logic [7:0]  pass_exponent_2q;

  always_ff @(posedge clk) begin
    total_q <= sum_placed + addend_signed + {63'd0, addend_sign_q};
    negated_total_q <= ~sum_placed + addend_negated + {62'd0, !addend_sign_q, addend_sign_q};
    sum_zero_2q <= sum_zero_q;
    pass_exponent_2q <= pass_exponent_q;
  end

  // Stage 3: magnitude and sign
  logic [62:0] magnitude_q;
  logic        negative_q;
  logic        sum_zero_3q;
  logic [7:0]  pass_exponent_3q;

  always_ff @(posedge clk) begin
    magnitude_q <= total_q[63] ? negated_total_q[62:0] : total_q[62:0];
    negative_q <= total_q[63];
    sum_zero_3q <= sum_zero_2q;
    pass_exponent_3q <= pass_exponent_2q;
  end

  // Stage 4: leading zeros, counted in a binary tree; the low pad bit makes a zero count 63
  logic [63:0] count_input;
  logic        node_valid [7][64];
  logic [5:0]  node_count [7][64];

  assign count_input = {magnitude_q, 1'b1};

  always_comb begin
    for (int index = 0; index < 64; index++) begin
      node_valid[0][index] = count_input[index];
      node_count[0][index] = 6'd0;
    end
    for (int level = 1; level <= 6; level++) begin
      for (int index = 0; index < (64 >> level); index++) begin
        node_valid[level][index] = node_valid[level-1][2*index+1] || node_valid[level-1][2*index];
        if (node_valid[level-1][2*index+1]) begin
          node_count[level][index] = node_count[level-1][2*index+1];
        end else begin
          node_count[level][index] = node_count[level-1][2*index] | (6'd1 << (level - 1));
        end
      end
      for (int index = 64 >> level; index < 64; index++) begin
        node_valid[level][index] = 1'b0;
        node_count[level][index] = 6'd0;
      end
    end
  end

  logic [62:0] magnitude_4q;
  logic [5:0]  leading_zeros_q;
  logic        negative_4q;
  logic        total_zero_q;
  logic        sum_zero_4q;
  logic [7:0]  pass_exponent_4q;

  always_ff @(posedge clk) begin
    magnitude_4q <= magnitude_q;
    leading_zeros_q <= node_count[6][0];
    negative_4q <= negative_q;
    total_zero_q <= (magnitude_q == 63'd0);
    sum_zero_4q <= sum_zero_3q;
    pass_exponent_4q <= pass_exponent_3q;
  end

  // Stage 5: normalize; the window MSB (bit 62) weighs 2^18, so the biased exponent is 145 - leading zeros
  logic [62:0] normalized;

  assign normalized = magnitude_4q << leading_zeros_q;

  logic [23:0] significand_q;
  logic        round_bit_q;
  logic        sticky_bits_q;
  logic [7:0]  exponent_q;
  logic        negative_5q;
  logic        total_zero_5q;

  always_ff @(posedge clk) begin
    significand_q <= normalized[62:39];
    round_bit_q <= normalized[38];
    sticky_bits_q <= |normalized[37:0];
    exponent_q <= sum_zero_4q ? pass_exponent_4q : 8'd145 - {2'd0, leading_zeros_q};
    negative_5q <= negative_4q;
    total_zero_5q <= total_zero_q;
  end

  // Stage 6: round to nearest even and pack
  logic        increment;
  logic [24:0] rounded;

  assign increment = round_bit_q && (sticky_bits_q || significand_q[0]);
  assign rounded = {1'b0, significand_q} + {24'd0, increment};

  always_ff @(posedge clk) begin
    if (total_zero_5q) begin
      result <= 32'd0;
    end else begin
      result <= {negative_5q, exponent_q + {7'd0, rounded[24]}, rounded[24] ? 23'd0 : rounded[22:0]};
    end
  end

endmodule
