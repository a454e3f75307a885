// Online softmax: running row maximum, exponent lanes and running row sums.
// Each arriving score is converted to c = ceil(s) and the fraction f of
// sx = RNE(s * 2^12); the interpolated mantissa of 2^(f / 4096) is formed at once.
// Per key the score bank of the row's parity keeps that mantissa and the distance
// of floor(sx / 4096) below the running cube maximum (saturated at 11, raised when
// the cube maximum rises). After the row's last key the new row maximum M and delta
// are formed, and 16 exponent lanes turn the bank into the P vector.
module softmax
  import seguidilla_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         score_valid,
  input  logic [31:0]  score,
  input  logic [13:0]  score_tag,
  output logic         p_valid,
  output logic [127:0] p_vec,
  output logic [7:0]   p_delta,
  output logic         p_first,
  output logic [3:0]   p_row,
  input  logic [3:0]   l_rd_row,
  output logic [31:0]  l_rd_data,
  output logic         busy
);

  // Tag fields
  localparam int TAG_FIRST_CUBE = 13;
  localparam int TAG_ROW_LSB = 8;
  localparam int TAG_KEY_LSB = 4;

  // Distances of 11 and more give P = 0
  localparam logic [3:0] DISTANCE_LIMIT = 4'd11;

  // Conversion
  logic [12:0] fixed_low;
  logic [25:0] ceiling;

  softmax_score_convert u_convert (
    .score     (score),
    .fixed_low (fixed_low),
    .ceiling   (ceiling)
  );

  // Table entries for f = sx mod 4096: i = f >> 7, t = f mod 128
  logic [13:0] base;
  logic [9:0]  slope;

  exp_table u_table (
    .index (fixed_low[11:7]),
    .base  (base),
    .slope (slope)
  );

  logic        converted_valid;
  logic [13:0] converted_base;
  logic [9:0]  converted_slope;
  logic [6:0]  converted_step;
  logic        converted_floor_lsb;
  logic [25:0] converted_ceiling;
  logic [13:0] converted_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      converted_valid <= 1'b0;
    end else begin
      converted_valid <= score_valid;
    end
  end

  always_ff @(posedge clk) begin
    converted_base <= base;
    converted_slope <= slope;
    converted_step <= fixed_low[6:0];
    converted_floor_lsb <= fixed_low[12];
    converted_ceiling <= ceiling;
    converted_tag <= score_tag;
  end

  logic [3:0] converted_key;
  logic [3:0] converted_row;

  assign converted_key = converted_tag[TAG_KEY_LSB +: 4];
  assign converted_row = converted_tag[TAG_ROW_LSB +: 4];

  // Interpolation product D[i] * t
  logic        interpolated_valid;
  logic [13:0] interpolated_base;
  logic [16:0] interpolated_product;
  logic [13:0] interpolated_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      interpolated_valid <= 1'b0;
    end else begin
      interpolated_valid <= converted_valid;
    end
  end

  always_ff @(posedge clk) begin
    interpolated_base <= converted_base;
    interpolated_product <= converted_slope * converted_step;
    interpolated_tag <= converted_tag;
  end

  // Cube maximum and key distances. ceil(s) - floor(sx / 4096) is 0 or 1, so it is
  // the parity difference of the two.
  logic [1:0][15:0][3:0] distance;
  logic [25:0]           cube_maximum;
  logic signed [26:0]    rise;
  logic [3:0]            rise_saturated;
  logic [3:0]            fall_saturated;
  logic                  ceiling_gap;
  logic                  first_key;
  logic                  cube_rises;
  logic [3:0]            key_distance;

  assign first_key = converted_key == 4'd0;
  assign ceiling_gap = converted_ceiling[0] ^ converted_floor_lsb;
  assign rise = {converted_ceiling[25], converted_ceiling} - {cube_maximum[25], cube_maximum};
  assign cube_rises = first_key || rise > 27'sd0;
  assign rise_saturated = (rise >= 27'sd11) ? DISTANCE_LIMIT : rise[3:0];
  assign fall_saturated = (rise <= -27'sd11) ? DISTANCE_LIMIT : 4'd0 - rise[3:0];

  always_comb begin
    if (cube_rises) begin
      key_distance = {3'd0, ceiling_gap};
    end else if (fall_saturated == DISTANCE_LIMIT) begin
      key_distance = DISTANCE_LIMIT;
    end else begin
      key_distance = fall_saturated + {3'd0, ceiling_gap};
    end
  end

  always_ff @(posedge clk) begin
    if (converted_valid && cube_rises) begin
      cube_maximum <= converted_ceiling;
    end
  end

  // The distance bank is written one cycle later, with the mantissa
  logic       update_rises;
  logic [3:0] update_rise;
  logic [3:0] update_distance;

  always_ff @(posedge clk) begin
    update_rises <= cube_rises && !first_key;
    update_rise <= rise_saturated;
    update_distance <= key_distance;
  end

  // Previous row maximum, read while the row runs
  logic [15:0][25:0] maximum;
  logic [25:0]       maximum_old;

  always_ff @(posedge clk) begin
    maximum_old <= maximum[converted_row];
  end

  // Mantissa = T[i] + RNE(D[i] * t / 128), kept as its top fraction bits and the
  // rounding bits of the exponent lanes
  logic [13:0] mantissa;
  logic        product_round;
  logic [3:0]  interpolated_key;
  logic [3:0]  interpolated_row;
  logic        interpolated_parity;

  assign interpolated_key = interpolated_tag[TAG_KEY_LSB +: 4];
  assign interpolated_row = interpolated_tag[TAG_ROW_LSB +: 4];
  assign interpolated_parity = interpolated_row[0];
  assign product_round = interpolated_product[6] && ((|interpolated_product[5:0]) || interpolated_product[7]);
  assign mantissa = interpolated_base + {4'd0, interpolated_product[16:7]} + {13'd0, product_round};

  for (genvar parity = 0; parity < 2; parity++) begin : g_distance_bank
    for (genvar key = 0; key < 16; key++) begin : g_entry
      logic [4:0] raised;

      assign raised = {1'b0, distance[parity][key]} + {1'b0, update_rise};

      always_ff @(posedge clk) begin
        if (interpolated_valid && interpolated_parity == 1'(parity)) begin
          if (interpolated_key == 4'(key)) begin
            distance[parity][key] <= update_distance;
          end else if (update_rises) begin
            distance[parity][key] <= (raised >= 5'(DISTANCE_LIMIT)) ? DISTANCE_LIMIT : raised[3:0];
          end
        end
      end
    end
  end

  logic [1:0][15:0][2:0] fraction;
  logic [1:0][15:0]      normal_round;
  logic [1:0][15:0]      sticky_low;
  logic [1:0][15:0]      nonzero;

  for (genvar parity = 0; parity < 2; parity++) begin : g_mantissa_bank
    for (genvar key = 0; key < 16; key++) begin : g_entry
      always_ff @(posedge clk) begin
        if (interpolated_valid && interpolated_parity == 1'(parity) && interpolated_key == 4'(key)) begin
          fraction[parity][key] <= mantissa[13:11];
          normal_round[parity][key] <= mantissa[10] && ((|mantissa[9:0]) || mantissa[11]);
          sticky_low[parity][key] <= |mantissa[10:0];
          nonzero[parity][key] <= |mantissa;
        end
      end
    end
  end

  // Row maximum, delta and the excess of the row maximum over the cube maximum
  logic               row_complete;
  logic               interpolated_first;
  logic signed [26:0] maximum_rise;
  logic               take_cube;
  logic [7:0]         delta_saturated;
  logic [3:0]         excess;

  assign row_complete = interpolated_valid && interpolated_key == 4'd15;
  assign interpolated_first = interpolated_tag[TAG_FIRST_CUBE];
  assign maximum_rise = {cube_maximum[25], cube_maximum} - {maximum_old[25], maximum_old};
  assign take_cube = interpolated_first || maximum_rise >= 27'sd0;
  assign excess = take_cube ? 4'd0 : (maximum_rise <= -27'sd11) ? DISTANCE_LIMIT : 4'd0 - maximum_rise[3:0];

  always_comb begin
    if (interpolated_first || maximum_rise <= 27'sd0) begin
      delta_saturated = 8'd0;
    end else if (maximum_rise > 27'sd255) begin
      delta_saturated = 8'd255;
    end else begin
      delta_saturated = maximum_rise[7:0];
    end
  end

  logic        lanes_valid;
  logic [25:0] lanes_maximum;
  logic [3:0]  lanes_excess;
  logic [7:0]  lanes_delta;
  logic        lanes_first;
  logic [3:0]  lanes_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      lanes_valid <= 1'b0;
    end else begin
      lanes_valid <= row_complete;
    end
  end

  always_ff @(posedge clk) begin
    lanes_maximum <= take_cube ? cube_maximum : maximum_old;
    lanes_excess <= excess;
    lanes_delta <= delta_saturated;
    lanes_first <= interpolated_first;
    lanes_row <= interpolated_row;
  end

  always_ff @(posedge clk) begin
    if (lanes_valid) begin
      maximum[lanes_row] <= lanes_maximum;
    end
  end

  // Exponent lanes: P = RNE_E4M3(mant * 2^(n - 14)) for n = -(distance + excess),
  // zero for n <= -11; n = -7 .. -10 rounds into the subnormal codes
  logic [127:0] codes;
  logic         lanes_parity;

  assign lanes_parity = lanes_row[0];

  for (genvar key = 0; key < 16; key++) begin : g_lane
    logic [2:0] lane_fraction;
    logic       lane_sticky;
    logic [4:0] total;
    logic [6:0] normal_code;
    logic [2:0] subnormal_truncated;
    logic       subnormal_half;
    logic       subnormal_sticky;
    logic [3:0] subnormal_code;

    assign lane_fraction = fraction[lanes_parity][key];
    assign lane_sticky = sticky_low[lanes_parity][key];
    assign total = {1'b0, distance[lanes_parity][key]} + {1'b0, lanes_excess};

    // n = 0 .. -6: exponent field 7 + n, a rounding carry may reach the exponent
    assign normal_code = {4'd7 - total[3:0], lane_fraction} + {6'd0, normal_round[lanes_parity][key]};

    // q = RNE(mant >> (5 - n)) with mant = 1.fraction in 15 bits
    always_comb begin
      case (total[1:0])
        2'b11: begin
          // n = -7
          subnormal_truncated = {1'b1, lane_fraction[2:1]};
          subnormal_half = lane_fraction[0];
          subnormal_sticky = lane_sticky;
        end
        2'b00: begin
          // n = -8
          subnormal_truncated = {2'b01, lane_fraction[2]};
          subnormal_half = lane_fraction[1];
          subnormal_sticky = lane_fraction[0] || lane_sticky;
        end
        2'b01: begin
          // n = -9
          subnormal_truncated = 3'd1;
          subnormal_half = lane_fraction[2];
          subnormal_sticky = lane_fraction[1] || lane_fraction[0] || lane_sticky;
        end
        default: begin
          // n = -10
          subnormal_truncated = 3'd0;
          subnormal_half = 1'b1;
          subnormal_sticky = nonzero[lanes_parity][key];
        end
      endcase
    end

    assign subnormal_code = {1'b0, subnormal_truncated} + {3'd0, subnormal_half && (subnormal_sticky || subnormal_truncated[0])};

    always_comb begin
      if (total > 5'd10) begin
        codes[8*key +: 8] = 8'd0;
      end else if (total > 5'd6) begin
        codes[8*key +: 8] = {4'd0, subnormal_code};
      end else begin
        codes[8*key +: 8] = {1'b0, normal_code};
      end
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (rst) begin
      p_valid <= 1'b0;
    end else begin
      p_valid <= lanes_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lanes_valid) begin
      p_vec <= codes;
      p_delta <= lanes_delta;
      p_first <= lanes_first;
      p_row <= lanes_row;
    end
  end

  // Running row sums
  logic sum_busy;

  softmax_running_sum u_running_sum (
    .clk          (clk),
    .rst          (rst),
    .update_valid (p_valid),
    .p_vec        (p_vec),
    .delta        (p_delta),
    .first        (p_first),
    .row          (p_row),
    .read_row     (l_rd_row),
    .read_data    (l_rd_data),
    .busy         (sum_busy)
  );

  assign busy = converted_valid | interpolated_valid | lanes_valid | p_valid | sum_busy;

endmodule
