// Score array: one exact Q.K dot product per key, rounded once to FP32.
// Each cycle ARRAY_WIDTH E4M3 products of the held Q row and the current K word slice are
// aligned to a fixed-point grid of 2^-18, reduced in carry-save form and accumulated over
// the 2 * SLICES words of a key. The exact 43-bit sum is then resolved, normalized and
// rounded to nearest even; the score carries the tag of the key's last word.
module qk_array
  import seguidilla_pkg::*;
#(
  parameter int ARRAY_WIDTH = 32
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         k_valid,
  input  logic [255:0] k_data,
  input  logic [13:0]  k_tag,
  input  logic         q_valid,
  input  logic [255:0] q_data,
  output logic         score_valid,
  output logic [31:0]  score,
  output logic [13:0]  score_tag,
  output logic         busy
);

  localparam int SLICES = 32 / ARRAY_WIDTH;
  localparam int SUM_WIDTH = 43;
  localparam int ALIGNED_WIDTH = 37;
  localparam int TREE_ROWS = 4;

  // K tag fields
  localparam int TAG_WORD_LSB = 3;
  localparam int TAG_SLICE = 2;
  localparam int TAG_QUERY_LOAD = 1;

  // Transport registers. At width 16 only the slice in use is kept.
  localparam int CHUNK_BITS = 8 * ARRAY_WIDTH;

  logic                  transport_valid;
  logic [CHUNK_BITS-1:0] transport_key;
  logic [13:0]           transport_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      transport_valid <= 1'b0;
    end else begin
      transport_valid <= k_valid;
    end
  end

  always_ff @(posedge clk) begin
    transport_tag <= k_tag;
  end

  if (SLICES == 1) begin : g_full_key
    always_ff @(posedge clk) begin
      transport_key <= k_data;
    end
  end else begin : g_sliced_key
    always_ff @(posedge clk) begin
      transport_key <= k_tag[TAG_SLICE] ? k_data[255:128] : k_data[127:0];
    end
  end

  // Query row as a ring of 2 * SLICES chunks in the order the K words use them.
  // Chunk 0 always holds the operand of the word in transport_key, since the K words
  // of a row arrive on consecutive cycles and the ring turns every cycle. A Q word
  // (dimension half 0 at word 0, half 1 at word 1, both in slice 0) overwrites the
  // front chunks, so the ring needs no hold: every row reloads it before use.
  localparam int CHUNKS = 2 * SLICES;

  logic                              query_load;
  logic [CHUNKS-1:0][CHUNK_BITS-1:0] query_ring;

  assign query_load = q_valid && k_tag[TAG_QUERY_LOAD];

  for (genvar chunk = 0; chunk < CHUNKS; chunk++) begin : g_query_chunk
    if (chunk < SLICES) begin : g_loaded
      always_ff @(posedge clk) begin
        query_ring[chunk] <= query_load ? q_data[CHUNK_BITS*chunk +: CHUNK_BITS] : query_ring[(chunk + 1) % CHUNKS];
      end
    end else begin : g_turned
      always_ff @(posedge clk) begin
        query_ring[chunk] <= query_ring[(chunk + 1) % CHUNKS];
      end
    end
  end

  logic [CHUNK_BITS-1:0] key_bytes;
  logic [CHUNK_BITS-1:0] query_bytes;

  assign key_bytes = transport_key;
  assign query_bytes = query_ring[0];

  // Products: significands (NaN read as zero) multiplied and negated, exponents added
  logic [ARRAY_WIDTH-1:0][8:0] product_value;
  logic [ARRAY_WIDTH-1:0][4:0] product_shift;
  logic                        product_valid;
  logic [13:0]                 product_tag;

  for (genvar lane = 0; lane < ARRAY_WIDTH; lane++) begin : g_lane
    logic [7:0] a;
    logic [7:0] b;
    logic       a_normal;
    logic       b_normal;
    logic [3:0] a_significand;
    logic [3:0] b_significand;
    logic [3:0] a_scale;
    logic [3:0] b_scale;
    logic [7:0] magnitude;

    assign a = query_bytes[8*lane +: 8];
    assign b = key_bytes[8*lane +: 8];
    assign a_normal = |a[6:3];
    assign b_normal = |b[6:3];
    assign a_significand = (&a[6:0]) ? 4'd0 : {a_normal, a[2:0]};
    assign b_significand = (&b[6:0]) ? 4'd0 : {b_normal, b[2:0]};
    assign a_scale = a_normal ? a[6:3] - 4'd1 : 4'd0;
    assign b_scale = b_normal ? b[6:3] - 4'd1 : 4'd0;
    assign magnitude = a_significand * b_significand;

    always_ff @(posedge clk) begin
      product_value[lane] <= (a[7] ^ b[7]) ? -{1'b0, magnitude} : {1'b0, magnitude};
      product_shift[lane] <= {1'b0, a_scale} + {1'b0, b_scale};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= transport_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_tag <= transport_tag;
  end

  // Alignment. Each product is a 37-bit two's complement value; its sign bit is
  // inverted so that every row is non-negative, which subtracts 2^36 per product.
  // The 64 products of a key thus owe -2^42, i.e. +2^42 modulo 2^43, applied at the
  // final adder.
  logic [ARRAY_WIDTH-1:0][SUM_WIDTH-1:0] aligned_rows;

  for (genvar lane = 0; lane < ARRAY_WIDTH; lane++) begin : g_align
    logic [ALIGNED_WIDTH-1:0] extended;
    logic [ALIGNED_WIDTH-1:0] shifted;

    assign extended = {{(ALIGNED_WIDTH-9){product_value[lane][8]}}, product_value[lane]};
    assign shifted = extended << product_shift[lane];
    assign aligned_rows[lane] = {{(SUM_WIDTH-ALIGNED_WIDTH){1'b0}}, ~shifted[ALIGNED_WIDTH-1], shifted[ALIGNED_WIDTH-2:0]};
  end

  // First reduction levels
  logic [TREE_ROWS-1:0][SUM_WIDTH-1:0] tree_rows;
  logic [TREE_ROWS-1:0][SUM_WIDTH-1:0] reduced_rows;
  logic                                reduced_valid;
  logic [13:0]                         reduced_tag;

  qk_carry_save_tree #(
    .INPUTS  (ARRAY_WIDTH),
    .OUTPUTS (TREE_ROWS),
    .WIDTH   (SUM_WIDTH)
  ) u_product_tree (
    .rows_in  (aligned_rows),
    .rows_out (tree_rows)
  );

  always_ff @(posedge clk) begin
    reduced_rows <= tree_rows;
    reduced_tag <= product_tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reduced_valid <= 1'b0;
    end else begin
      reduced_valid <= product_valid;
    end
  end

  // Carry-save accumulation over the words and slices of a key
  logic                      first_of_key;
  logic                      last_of_key;
  logic [1:0][SUM_WIDTH-1:0] accumulator;
  logic [1:0][SUM_WIDTH-1:0] accumulator_next;
  logic [1:0][SUM_WIDTH-1:0] accumulator_carried;
  logic                      accumulator_complete;
  logic [13:0]               accumulator_tag;

  assign first_of_key = !reduced_tag[TAG_WORD_LSB] && (reduced_tag[TAG_SLICE] == 1'b0);
  assign last_of_key = reduced_tag[TAG_WORD_LSB] && (reduced_tag[TAG_SLICE] == 1'(SLICES - 1));
  assign accumulator_carried = first_of_key ? '0 : accumulator;

  qk_carry_save_tree #(
    .INPUTS  (TREE_ROWS + 2),
    .OUTPUTS (2),
    .WIDTH   (SUM_WIDTH)
  ) u_accumulate_tree (
    .rows_in  ({accumulator_carried, reduced_rows}),
    .rows_out (accumulator_next)
  );

  always_ff @(posedge clk) begin
    accumulator <= accumulator_next;
    accumulator_tag <= reduced_tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      accumulator_complete <= 1'b0;
    end else begin
      accumulator_complete <= reduced_valid && last_of_key;
    end
  end

  // Final adder: sum and sum - 1 in parallel give the magnitude without an
  // incrementer. The true sum is the carry-save sum plus 2^42, so its sign is the
  // inverted bit 42 and bits 41..0 are unchanged.
  logic [1:0][SUM_WIDTH-1:0] decrement_rows;
  logic [SUM_WIDTH-1:0]      sum;
  logic [SUM_WIDTH-2:0]      sum_minus_one;
  logic                      sum_negative;
  logic [SUM_WIDTH-2:0]      magnitude;

  qk_carry_save_tree #(
    .INPUTS  (3),
    .OUTPUTS (2),
    .WIDTH   (SUM_WIDTH)
  ) u_decrement (
    .rows_in  ({{SUM_WIDTH{1'b1}}, accumulator}),
    .rows_out (decrement_rows)
  );

  qk_prefix_adder #(
    .WIDTH (SUM_WIDTH)
  ) u_sum (
    .a   (accumulator[0]),
    .b   (accumulator[1]),
    .sum (sum)
  );

  qk_prefix_adder #(
    .WIDTH (SUM_WIDTH-1)
  ) u_sum_minus_one (
    .a   (decrement_rows[0][SUM_WIDTH-2:0]),
    .b   (decrement_rows[1][SUM_WIDTH-2:0]),
    .sum (sum_minus_one)
  );

  assign sum_negative = ~sum[SUM_WIDTH-1];
  assign magnitude = sum_negative ? ~sum_minus_one : sum[SUM_WIDTH-2:0];

  logic [SUM_WIDTH-2:0] exact_magnitude;
  logic                 exact_negative;
  logic                 exact_valid;
  logic [13:0]          exact_tag;

  always_ff @(posedge clk) begin
    exact_magnitude <= magnitude;
    exact_negative <= sum_negative;
    exact_tag <= accumulator_tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      exact_valid <= 1'b0;
    end else begin
      exact_valid <= accumulator_complete;
    end
  end

  // Normalize: leading one to bit 41
  logic [6:0]           leading_zeros;
  logic [SUM_WIDTH-2:0] normalized;
  logic [SUM_WIDTH-2:0] normal_magnitude;
  logic [7:0]           normal_exponent;
  logic                 normal_zero;
  logic                 normal_negative;
  logic                 normal_valid;
  logic [13:0]          normal_tag;

  qk_leading_zero_count #(
    .WIDTH_LOG2 (6)
  ) u_leading_zeros (
    .value ({exact_magnitude, {(64-SUM_WIDTH+1){1'b0}}}),
    .count (leading_zeros)
  );

  assign normalized = exact_magnitude << leading_zeros[5:0];

  always_ff @(posedge clk) begin
    normal_magnitude <= normalized;
    normal_exponent <= 8'd150 - {2'b00, leading_zeros[5:0]};
    normal_zero <= leading_zeros[6];
    normal_negative <= exact_negative;
    normal_tag <= exact_tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      normal_valid <= 1'b0;
    end else begin
      normal_valid <= exact_valid;
    end
  end

  // Round to nearest even; a carry out of the fraction increments the exponent
  logic [30:0] truncated;
  logic        round_bit;
  logic        sticky;
  logic        round_up;
  logic [30:0] rounded;

  assign truncated = {normal_exponent, normal_magnitude[SUM_WIDTH-3:SUM_WIDTH-25]};
  assign round_bit = normal_magnitude[SUM_WIDTH-26];
  assign sticky = |normal_magnitude[SUM_WIDTH-27:0];
  assign round_up = round_bit && (sticky || normal_magnitude[SUM_WIDTH-25]);
  assign rounded = truncated + {30'd0, round_up};

  always_ff @(posedge clk) begin
    score <= normal_zero ? 32'd0 : {normal_negative, rounded};
    score_tag <= normal_tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      score_valid <= 1'b0;
    end else begin
      score_valid <= normal_valid;
    end
  end

  assign busy = transport_valid | product_valid | reduced_valid | accumulator_complete | exact_valid | normal_valid | score_valid;

endmodule
