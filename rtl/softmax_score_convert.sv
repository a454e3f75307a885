// Score conversions at arrival: ceiling = ceil(s) and the low 13 bits of
// sx = RNE(s * 2^12). The significand is shifted right by 150 - exponent (0 to 41
// for the scores the array produces: 2^-18 <= |s| < 2^24, or zero) with round and
// sticky bits. The sign is applied by inverting the magnitude and adjusting the
// carry into the adder.
module softmax_score_convert (
  input  logic [31:0] score,
  output logic [12:0] fixed_low,
  output logic [25:0] ceiling
);

  logic        negative;
  logic [7:0]  exponent;
  logic [23:0] significand;
  logic [5:0]  shift;

  assign negative = score[31];
  assign exponent = score[30:23];
  assign significand = {exponent != 8'd0, score[22:0]};
  assign shift = 6'(8'd150 - exponent);

  // |s| * 2^12 as integer part, round bit and sticky bits
  logic [77:0] shifted;
  logic [35:0] integer_part;
  logic        round_bit;
  logic        sticky;

  assign shifted = {significand, 12'd0, 42'd0} >> shift;
  assign integer_part = shifted[77:42];
  assign round_bit = shifted[41];
  assign sticky = |shifted[40:0];

  // sx = +-RNE(|s| * 2^12) modulo 2^13
  logic round_up;

  assign round_up = round_bit && (sticky || integer_part[0]);
  assign fixed_low = (integer_part[12:0] ^ {13{negative}}) + {12'd0, round_up ^ negative};

  // ceiling = floor(|s|) + (fraction != 0) for s >= 0, -floor(|s|) for s < 0
  logic fraction_nonzero;

  assign fraction_nonzero = (|integer_part[11:0]) || round_bit || sticky;
  assign ceiling = ({2'b00, integer_part[35:12]} ^ {26{negative}}) + {25'd0, negative || fraction_nonzero};

endmodule
