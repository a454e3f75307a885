// Exact sum of 16 E4M3 products P[k] * V[k] in units of 2^-18, four register stages.
// P is non-negative and at most 1.0 (exponent field below 8), so every product is below
// 2^27 units and the sum fits 32-bit two's complement. Negative terms enter a carry-save
// tree as one's complements; the count of negative terms is added back as a fifth row
// before the final carry-propagate adder. Each term's sign bit is inverted instead of
// extended: the sixteen constants of -2^28 that this leaves add up to -2^32, which is zero
// in 32 bits.
module pv_dot16 (
  input  logic         clk,
  input  logic [127:0] p_codes,
  input  logic [127:0] v_codes,
  output logic [31:0]  sum
);

  // Full-adder row: {carry, sum}
  function automatic logic [63:0] compress(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [31:0] bit_sum;
    logic [31:0] bit_carry;

    bit_sum = a ^ b ^ c;
    bit_carry = (a & b) | (a & c) | (b & c);
    return {bit_carry[30:0], 1'b0, bit_sum};
  endfunction

  // Stage 1: significand products and exponent sums
  logic [7:0] product_q  [16];
  logic [4:0] exponent_q [16];
  logic       negative_q [16];

  for (genvar key = 0; key < 16; key++) begin : g_product
    logic [7:0] p_code;
    logic [7:0] v_code;
    logic       v_nan;
    logic [3:0] p_significand;
    logic [3:0] v_significand;
    logic [2:0] p_exponent;
    logic [3:0] v_exponent;

    assign p_code = p_codes[8*key +: 8];
    assign v_code = v_codes[8*key +: 8];
    assign v_nan = (v_code[6:0] == 7'h7F);

    // E4M3 decode; a NaN V byte reads as zero
    assign p_significand = {p_code[5:3] != 3'd0, p_code[2:0]};
    assign p_exponent = (p_code[5:3] == 3'd0) ? 3'd1 : p_code[5:3];
    assign v_significand = v_nan ? 4'd0 : {v_code[6:3] != 4'd0, v_code[2:0]};
    assign v_exponent = (v_code[6:3] == 4'd0) ? 4'd1 : v_code[6:3];

    always_ff @(posedge clk) begin
      product_q[key] <= p_significand * v_significand;
      exponent_q[key] <= {2'd0, p_exponent} + {1'd0, v_exponent} - 5'd2;
      negative_q[key] <= v_code[7];
    end
  end

  // Stage 2: aligned terms, reduced from 16 to 4 rows
  logic [31:0] term [16];

  for (genvar key = 0; key < 16; key++) begin : g_term
    logic [27:0] aligned;

    assign aligned = {20'd0, product_q[key]} << exponent_q[key];
    assign term[key] = {3'd0, !negative_q[key], aligned ^ {28{negative_q[key]}}};
  end

  logic [31:0] rows_11 [11];
  logic [31:0] rows_8  [8];
  logic [31:0] rows_6  [6];
  logic [31:0] rows_4  [4];
  logic [4:0]  negative_count;

  always_comb begin
    for (int group = 0; group < 5; group++) begin
      {rows_11[2*group+1], rows_11[2*group]} = compress(term[3*group], term[3*group+1], term[3*group+2]);
    end
    rows_11[10] = term[15];

    for (int group = 0; group < 3; group++) begin
      {rows_8[2*group+1], rows_8[2*group]} = compress(rows_11[3*group], rows_11[3*group+1], rows_11[3*group+2]);
    end
    rows_8[6] = rows_11[9];
    rows_8[7] = rows_11[10];

    for (int group = 0; group < 2; group++) begin
      {rows_6[2*group+1], rows_6[2*group]} = compress(rows_8[3*group], rows_8[3*group+1], rows_8[3*group+2]);
    end
    rows_6[4] = rows_8[6];
    rows_6[5] = rows_8[7];

    for (int group = 0; group < 2; group++) begin
      {rows_4[2*group+1], rows_4[2*group]} = compress(rows_6[3*group], rows_6[3*group+1], rows_6[3*group+2]);
    end

    negative_count = 5'd0;
    for (int key = 0; key < 16; key++) begin
      negative_count = negative_count + 5'(negative_q[key]);
    end
  end

  logic [31:0] rows_4q [4];
  logic [4:0]  negative_count_q;

  always_ff @(posedge clk) begin
    rows_4q <= rows_4;
    negative_count_q <= negative_count;
  end

  // Stage 3: four rows and the one's-complement correction reduced to two
  logic [31:0] rows_with_count [2];
  logic [31:0] rows_with_third [2];
  logic [31:0] rows_2 [2];
  logic [31:0] rows_2q [2];

  always_comb begin
    {rows_with_count[1], rows_with_count[0]} = compress(rows_4q[0], rows_4q[1], {27'd0, negative_count_q});
    {rows_with_third[1], rows_with_third[0]} = compress(rows_with_count[0], rows_with_count[1], rows_4q[2]);
    {rows_2[1], rows_2[0]} = compress(rows_with_third[0], rows_with_third[1], rows_4q[3]);
  end

  always_ff @(posedge clk) begin
    rows_2q <= rows_2;
  end

  // Stage 4: carry-propagate sum
  always_ff @(posedge clk) begin
    sum <= rows_2q[0] + rows_2q[1];
  end

endmodule
