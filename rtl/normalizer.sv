// Normalizer: divides every finished output row by its row sum and sends BF16 result beats.
// Finished rows are read from the output buffer in order, one O word per granted even cycle,
// and the row sum l is taken from softmax when a row's first word is granted. Two dividers
// take the four dimensions of a word in two cycles, and four dimension pairs make one beat.
// A beat's first word is read only with a credit from the result FIFO, so beats never wait.
module normalizer (
  input  logic         clk,
  input  logic         rst,
  input  logic         walk_start,
  input  logic         row_finished,
  output logic [5:0]   rows_read,
  output logic [3:0]   l_rd_row,
  input  logic [31:0]  l_rd_data,
  output logic         nm_rd_req,
  output logic [7:0]   nm_rd_addr,
  input  logic         nm_rd_grant,
  input  logic [127:0] rd_data,
  input  logic         beat_credit,
  output logic         beat_reserve,
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic         idle,
  output logic         busy
);

  // Finished and read rows
  logic [5:0] finished_rows;
  logic [3:0] read_word;
  logic       row_pending;

  assign row_pending = (finished_rows != rows_read);

  always_ff @(posedge clk) begin
    if (rst || walk_start) begin
      finished_rows <= 6'd0;
    end else if (row_finished) begin
      finished_rows <= finished_rows + 6'd1;
    end
  end

  // Read requests; the first word of a beat needs a credit
  assign nm_rd_req = row_pending && (read_word[0] || beat_credit);
  assign nm_rd_addr = {rows_read[3:0], read_word};
  assign l_rd_row = rows_read[3:0];

  always_ff @(posedge clk) begin
    if (rst || walk_start) begin
      read_word <= 4'd0;
      rows_read <= 6'd0;
    end else if (nm_rd_grant) begin
      read_word <= read_word + 4'd1;
      if (read_word == 4'd15) begin
        rows_read <= rows_read + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_reserve <= 1'b0;
    end else begin
      beat_reserve <= nm_rd_grant && !read_word[0];
    end
  end

  // Read returns: the word is in rd_data three cycles after the grant, for two cycles
  logic [3:0] return_valid;
  logic [1:0] return_first;
  logic [3:0] return_odd;

  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= 4'd0;
    end else begin
      return_valid <= {return_valid[2:0], nm_rd_grant};
    end
  end

  always_ff @(posedge clk) begin
    return_first <= {return_first[0], read_word == 4'd0};
    return_odd <= {return_odd[2:0], read_word[0]};
  end

  // Row sum: taken at the first word's grant, used from the first word's return
  logic [31:0] row_sum;
  logic [31:0] row_sum_used;

  always_ff @(posedge clk) begin
    if (nm_rd_grant && (read_word == 4'd0)) begin
      row_sum <= l_rd_data;
    end
    if (return_valid[1] && return_first[1]) begin
      row_sum_used <= row_sum;
    end
  end

  // Dividers: dimensions 0 and 1 of the word, then 2 and 3
  logic         divide_valid;
  logic         divide_last;
  logic [63:0]  divide_pair;
  logic [31:0]  result_pair;
  logic [1:0]   result_valid;
  logic [1:0]   result_last;
  logic [1:0]   divider_busy;

  assign divide_valid = return_valid[2] || return_valid[3];
  assign divide_last = return_valid[3] && return_odd[3];
  assign divide_pair = return_valid[3] ? rd_data[127:64] : rd_data[63:0];

  for (genvar lane = 0; lane < 2; lane++) begin : g_divider
    bf16_divider u_divider (
      .clk       (clk),
      .rst       (rst),
      .in_valid  (divide_valid),
      .in_last   (divide_last),
      .dividend  (divide_pair[32*lane +: 32]),
      .divisor   (row_sum_used),
      .out_valid (result_valid[lane]),
      .out_last  (result_last[lane]),
      .quotient  (result_pair[16*lane +: 16]),
      .busy      (divider_busy[lane])
    );
  end

  // Beat assembly: three pairs held, the fourth straight from the dividers
  logic [95:0] held_pairs;

  always_ff @(posedge clk) begin
    if (result_valid[0]) begin
      held_pairs <= {result_pair, held_pairs[95:32]};
    end
  end

  assign beat_valid = result_last[0];
  assign beat_data = {result_pair, held_pairs};

  // Clock request
  assign busy = row_pending || (return_valid != 4'd0) || divider_busy[0] || beat_reserve;
  assign idle = !busy;

endmodule
