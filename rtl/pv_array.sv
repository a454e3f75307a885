// Output array: accumulates P x V for one query row into the FP32 output row O.
// The P vector is held for the row while its 32 transposed-V words stream in, one word per
// cycle at width 32 (two dimensions) or one slice per cycle at width 16 (one dimension).
// Each dimension's exact 16-term sum is added to the rescaled old O value, read from the
// output buffer on even cycles, and the four dimensions of an O word are written back
// together on odd cycles. The first key cube of a query starts from zero without a read.
module pv_array
  import seguidilla_pkg::*;
#(
  parameter int ARRAY_WIDTH = 32
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         p_valid,
  input  logic [127:0] p_vec,
  input  logic [7:0]   p_delta,
  input  logic         p_first,
  input  logic [3:0]   p_row,
  input  logic         v_valid,
  input  logic [255:0] v_data,
  input  logic [13:0]  v_tag,
  output logic         o_rd_valid,
  output logic [7:0]   o_rd_addr,
  input  logic [127:0] o_rd_data,
  output logic         o_wr_valid,
  output logic [7:0]   o_wr_addr,
  output logic [127:0] o_wr_data,
  output logic         row_finished,
  output logic         busy
);

  localparam int LANES = ARRAY_WIDTH / 16;
  localparam int HOLD_BITS = 128 - 32 * LANES;

  // Pipeline positions, counted in edges from the transport register
  localparam int ACCUMULATE_STAGE = 4;
  localparam int RESULT_STAGE = 10;

  // V tag fields
  localparam int TAG_FIRST = 13;
  localparam int TAG_LAST = 12;
  localparam int TAG_ROW_LSB = 8;
  localparam int TAG_WORD_LSB = 3;
  localparam int TAG_SLICE = 2;

  // P input register
  logic [127:0] p_codes;
  logic [7:0]   p_shift;

  always_ff @(posedge clk) begin
    if (p_valid) begin
      p_codes <= p_vec;
      p_shift <= p_delta;
    end
  end

  // Transport register: the whole word at width 32, the selected slice at width 16
  logic                   transport_valid;
  logic [13:0]            transport_tag;
  logic [128*LANES-1:0]   transport_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      transport_valid <= 1'b0;
    end else begin
      transport_valid <= v_valid;
    end
  end

  if (LANES == 2) begin : g_word_transport
    always_ff @(posedge clk) begin
      transport_data <= v_data;
    end
  end else begin : g_slice_transport
    always_ff @(posedge clk) begin
      transport_data <= v_tag[TAG_SLICE] ? v_data[255:128] : v_data[127:0];
    end
  end

  always_ff @(posedge clk) begin
    transport_tag <= v_tag;
  end

  // Tag pipeline; stage 0 is the transport register
  logic        stage_valid [RESULT_STAGE+1];
  logic [13:0] stage_tag   [RESULT_STAGE+1];
  logic [7:0]  stage_shift [ACCUMULATE_STAGE+1];

  assign stage_valid[0] = transport_valid;
  assign stage_tag[0] = transport_tag;
  assign stage_shift[0] = p_shift;

  for (genvar stage = 1; stage <= RESULT_STAGE; stage++) begin : g_tag_stage
    always_ff @(posedge clk) begin
      if (rst) begin
        stage_valid[stage] <= 1'b0;
      end else begin
        stage_valid[stage] <= stage_valid[stage-1];
      end
    end

    always_ff @(posedge clk) begin
      stage_tag[stage] <= stage_tag[stage-1];
    end
  end

  // The P register takes the next row's delta before this row's last words are accumulated
  for (genvar stage = 1; stage <= ACCUMULATE_STAGE; stage++) begin : g_shift_stage
    always_ff @(posedge clk) begin
      stage_shift[stage] <= stage_shift[stage-1];
    end
  end

  // Old O read: one per O word, issued from the V ring read register, not in a first key cube
  logic       read_next;
  logic [2:0] read_return;

  assign read_next = v_valid && !v_tag[TAG_FIRST] && !v_tag[TAG_WORD_LSB] && !v_tag[TAG_SLICE];

  always_ff @(posedge clk) begin
    if (rst) begin
      o_rd_valid <= 1'b0;
      read_return <= 3'd0;
    end else begin
      o_rd_valid <= read_next;
      read_return <= {read_return[1:0], o_rd_valid};
    end
  end

  always_ff @(posedge clk) begin
    o_rd_addr <= {v_tag[TAG_ROW_LSB +: 4], v_tag[TAG_WORD_LSB+1 +: 4]};
  end

  // Old O word, four cycles after the read request
  logic [127:0] old_word;

  always_ff @(posedge clk) begin
    if (read_return[2]) begin
      old_word <= o_rd_data;
    end
  end

  // Dimension of lane 0 within the O word at the accumulation stage
  logic [13:0] accumulate_tag;
  logic [1:0]  first_dimension;

  assign accumulate_tag = stage_tag[ACCUMULATE_STAGE];

  if (LANES == 2) begin : g_word_dimension
    assign first_dimension = {accumulate_tag[TAG_WORD_LSB], 1'b0};
  end else begin : g_slice_dimension
    assign first_dimension = {accumulate_tag[TAG_WORD_LSB], accumulate_tag[TAG_SLICE]};
  end

  // Lanes: exact sums and FP32 accumulation
  logic [32*LANES-1:0] lane_result;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [31:0] sum;
    logic [1:0]  dimension;

    pv_dot16 u_dot (
      .clk     (clk),
      .p_codes (p_codes),
      .v_codes (transport_data[128*lane +: 128]),
      .sum     (sum)
    );

    assign dimension = first_dimension + 2'(lane);

    fp32_acc u_acc (
      .clk       (clk),
      .old_zero  (accumulate_tag[TAG_FIRST]),
      .old_value (old_word[32*dimension +: 32]),
      .old_shift (stage_shift[ACCUMULATE_STAGE]),
      .sum       (sum),
      .result    (lane_result[32*lane +: 32])
    );
  end

  // Write back: the word's last dimensions with the earlier ones held
  logic [13:0]          write_tag;
  logic                 write_part_last;
  logic [HOLD_BITS-1:0] held_result;

  assign write_tag = stage_tag[RESULT_STAGE-1];

  if (LANES == 2) begin : g_word_write
    assign write_part_last = write_tag[TAG_WORD_LSB];
  end else begin : g_slice_write
    assign write_part_last = write_tag[TAG_WORD_LSB] && write_tag[TAG_SLICE];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      o_wr_valid <= 1'b0;
      row_finished <= 1'b0;
    end else begin
      o_wr_valid <= stage_valid[RESULT_STAGE-1] && write_part_last;
      row_finished <= stage_valid[RESULT_STAGE-1] && write_part_last && write_tag[TAG_LAST]
                   && (write_tag[TAG_WORD_LSB +: 5] == 5'd31);
    end
  end

  always_ff @(posedge clk) begin
    o_wr_addr <= {write_tag[TAG_ROW_LSB +: 4], write_tag[TAG_WORD_LSB+1 +: 4]};
  end

  always_ff @(posedge clk) begin
    if (stage_valid[RESULT_STAGE]) begin
      held_result <= HOLD_BITS'({lane_result, held_result} >> (32 * LANES));
    end
  end

  assign o_wr_data = {lane_result, held_result};

  // Clock request
  logic stages_busy;

  always_comb begin
    stages_busy = 1'b0;
    for (int stage = 0; stage <= RESULT_STAGE; stage++) begin
      stages_busy = stages_busy || stage_valid[stage];
    end
  end

  assign busy = stages_busy || o_rd_valid || (read_return != 3'd0) || o_wr_valid || row_finished;

endmodule
