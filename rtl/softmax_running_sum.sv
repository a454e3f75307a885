// Running row sums l[0..15]: l_new = RNE_FP32(l_old * 2^-delta + SP * 2^-9).
// SP, the sum of the row's 16 P values in units of 2^-9, becomes an FP32 operand;
// l_old is rescaled by exponent subtraction and taken as zero when its exponent
// would drop below 1. The two are added as in a floating-point adder, with guard,
// round and sticky bits, and rounded once to nearest even.
module softmax_running_sum (
  input  logic         clk,
  input  logic         rst,
  input  logic         update_valid,
  input  logic [127:0] p_vec,
  input  logic [7:0]   delta,
  input  logic         first,
  input  logic [3:0]   row,
  input  logic [3:0]   read_row,
  output logic [31:0]  read_data,
  output logic         busy
);

  logic [15:0][31:0] running_sum;

  assign read_data = running_sum[read_row];

  // P in units of 2^-9 (P <= 1, so the exponent field is at most 7)
  logic [15:0][13:0] p_units;
  logic [1:0][13:0]  p_sum_rows;

  for (genvar key = 0; key < 16; key++) begin : g_key
    logic [6:0] code;
    logic [3:0] significand;
    logic [2:0] scale;

    assign code = p_vec[8*key +: 7];
    assign significand = {code[6:3] != 4'd0, code[2:0]};
    assign scale = (code[6:3] == 4'd0) ? 3'd0 : code[5:3] - 3'd1;
    assign p_units[key] = {10'd0, significand} << scale;
  end

  qk_carry_save_tree #(
    .INPUTS  (16),
    .OUTPUTS (2),
    .WIDTH   (14)
  ) u_p_tree (
    .rows_in  (p_units),
    .rows_out (p_sum_rows)
  );

  // The row fields hold until the next row, at least 32 cycles later, so the steps
  // below read them directly and their registers need no enable
  logic             sum_valid;
  logic [1:0][13:0] sum_rows;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_rows <= p_sum_rows;
  end

  // Resolved SP
  logic        resolved_valid;
  logic [13:0] row_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      resolved_valid <= 1'b0;
    end else begin
      resolved_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    row_sum <= sum_rows[0] + sum_rows[1];
  end

  // SP as a normalized FP32 operand
  logic [4:0] sum_zeros;

  qk_leading_zero_count #(
    .WIDTH_LOG2 (4)
  ) u_leading_zeros (
    .value ({row_sum, 2'b00}),
    .count (sum_zeros)
  );

  // l_old * 2^-delta: exact exponent subtraction or zero
  logic [31:0] old_sum;

  assign old_sum = running_sum[row];

  logic        operand_valid;
  logic [7:0]  new_exponent;
  logic [23:0] new_significand;
  logic        new_zero;
  logic [7:0]  old_exponent;
  logic [23:0] old_significand;
  logic        old_zero;

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= resolved_valid;
    end
  end

  always_ff @(posedge clk) begin
    new_exponent <= 8'd131 - {4'd0, sum_zeros[3:0]};
    new_significand <= {row_sum << sum_zeros[3:0], 10'd0};
    new_zero <= sum_zeros[4];
    old_exponent <= old_sum[30:23] - delta;
    old_significand <= {1'b1, old_sum[22:0]};
    old_zero <= first || (old_sum[30:23] <= delta);
  end

  // Order by exponent; a zero operand becomes a zero addend
  logic        old_larger;
  logic [7:0]  larger_exponent;
  logic [7:0]  smaller_exponent;
  logic [23:0] larger_significand;
  logic [23:0] smaller_significand;
  logic [7:0]  exponent_difference;

  always_comb begin
    old_larger = new_zero || (!old_zero && (old_exponent >= new_exponent));
    if (old_larger) begin
      larger_exponent = old_exponent;
      larger_significand = old_significand;
      smaller_exponent = new_exponent;
      smaller_significand = new_zero ? 24'd0 : new_significand;
    end else begin
      larger_exponent = new_exponent;
      larger_significand = new_significand;
      smaller_exponent = old_exponent;
      smaller_significand = old_zero ? 24'd0 : old_significand;
    end
    exponent_difference = larger_exponent - smaller_exponent;
  end

  logic        ordered_valid;
  logic        ordered_zero;
  logic [7:0]  ordered_exponent;
  logic [23:0] ordered_larger;
  logic [23:0] ordered_smaller;
  logic [4:0]  ordered_distance;

  always_ff @(posedge clk) begin
    if (rst) begin
      ordered_valid <= 1'b0;
    end else begin
      ordered_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    ordered_zero <= old_zero && new_zero;
    ordered_exponent <= larger_exponent;
    ordered_larger <= larger_significand;
    ordered_smaller <= smaller_significand;
    ordered_distance <= (exponent_difference > 8'd31) ? 5'd31 : exponent_difference[4:0];
  end

  // Alignment; the lowest aligned bit collects the sticky bits
  logic [53:0] aligned_wide;

  assign aligned_wide = {ordered_smaller, 3'd0, 27'd0} >> ordered_distance;

  logic        aligned_valid;
  logic        aligned_zero;
  logic [7:0]  aligned_exponent;
  logic [23:0] aligned_larger;
  logic [26:0] aligned_smaller;

  always_ff @(posedge clk) begin
    if (rst) begin
      aligned_valid <= 1'b0;
    end else begin
      aligned_valid <= ordered_valid;
    end
  end

  always_ff @(posedge clk) begin
    aligned_zero <= ordered_zero;
    aligned_exponent <= ordered_exponent;
    aligned_larger <= ordered_larger;
    aligned_smaller <= {aligned_wide[53:28], aligned_wide[27] || (|aligned_wide[26:0])};
  end

  // Addition, normalization by at most one bit and the rounding decision
  logic [27:0] total;
  logic [22:0] kept;
  logic        lowest_kept;
  logic        round_bit;
  logic        sticky;
  logic [7:0]  total_exponent;

  assign total = {1'b0, aligned_larger, 3'd0} + {1'b0, aligned_smaller};

  always_comb begin
    if (total[27]) begin
      kept = total[26:4];
      lowest_kept = total[4];
      round_bit = total[3];
      sticky = |total[2:0];
      total_exponent = aligned_exponent + 8'd1;
    end else begin
      kept = total[25:3];
      lowest_kept = total[3];
      round_bit = total[2];
      sticky = |total[1:0];
      total_exponent = aligned_exponent;
    end
  end

  logic        rounding_valid;
  logic        rounding_zero;
  logic [30:0] rounding_truncated;
  logic        rounding_up;

  always_ff @(posedge clk) begin
    if (rst) begin
      rounding_valid <= 1'b0;
    end else begin
      rounding_valid <= aligned_valid;
    end
  end

  always_ff @(posedge clk) begin
    rounding_zero <= aligned_zero;
    rounding_truncated <= {total_exponent, kept};
    rounding_up <= round_bit && (sticky || lowest_kept);
  end

  // Round to nearest even; a carry out of the fraction increments the exponent
  logic [30:0] result;

  assign result = rounding_truncated + {30'd0, rounding_up};

  always_ff @(posedge clk) begin
    if (rounding_valid) begin
      running_sum[row] <= rounding_zero ? 32'd0 : {1'b0, result};
    end
  end

  assign busy = sum_valid | resolved_valid | operand_valid | ordered_valid | aligned_valid | rounding_valid;

endmodule
