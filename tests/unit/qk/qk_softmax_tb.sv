// Unit bench for qk_array followed by softmax against the model
module qk_softmax_tb;
  import seguidilla_pkg::*;

  parameter int ARRAY_WIDTH = 32;
  localparam int SLICES = 32 / ARRAY_WIDTH;
  localparam int RECORD_WORDS = 35;
  localparam int MAX_ROWS = 4096;
  localparam int MAX_CYCLES = MAX_ROWS * (32 * SLICES + 64) + 64;
  localparam int L_READ_DELAY = 8;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic qk_clk;
  logic softmax_clk;
  logic qk_enable = 1'b0;
  logic qk_latch = 1'b0;
  logic softmax_enable = 1'b0;
  logic softmax_latch = 1'b0;

  logic         k_valid = 1'b0;
  logic [255:0] k_data = '0;
  logic [13:0]  k_tag = '0;
  logic         q_valid = 1'b0;
  logic [255:0] q_data = '0;
  logic         score_valid;
  logic [31:0]  score;
  logic [13:0]  score_tag;
  logic         qk_busy;
  logic         p_valid;
  logic [127:0] p_vec;
  logic [7:0]   p_delta;
  logic         p_first;
  logic [3:0]   p_row;
  logic [3:0]   l_rd_row = '0;
  logic [31:0]  l_rd_data;
  logic         softmax_busy;

  qk_array #(.ARRAY_WIDTH(ARRAY_WIDTH)) u_qk_array (
    .clk         (qk_clk),
    .rst         (rst),
    .k_valid     (k_valid),
    .k_data      (k_data),
    .k_tag       (k_tag),
    .q_valid     (q_valid),
    .q_data      (q_data),
    .score_valid (score_valid),
    .score       (score),
    .score_tag   (score_tag),
    .busy        (qk_busy)
  );

  softmax u_softmax (
    .clk         (softmax_clk),
    .rst         (rst),
    .score_valid (score_valid),
    .score       (score),
    .score_tag   (score_tag),
    .p_valid     (p_valid),
    .p_vec       (p_vec),
    .p_delta     (p_delta),
    .p_first     (p_first),
    .p_row       (p_row),
    .l_rd_row    (l_rd_row),
    .l_rd_data   (l_rd_data),
    .busy        (softmax_busy)
  );

  always #0.5 clk = ~clk;

  // Clock gates as in the top: the ring's read pending covers a K word arriving in
  // the next cycle or present in this one; the array's busy covers its scores
  logic k_arriving;

  always @(posedge clk) begin
    qk_enable <= qk_busy | k_arriving | k_valid | rst;
    softmax_enable <= softmax_busy | qk_busy | rst;
  end

  always @(negedge clk) begin
    qk_latch <= qk_enable;
    softmax_latch <= softmax_enable;
  end

  assign qk_clk = clk & qk_latch;
  assign softmax_clk = clk & softmax_latch;

  // Vectors
  logic [255:0] records [RECORD_WORDS * MAX_ROWS];
  logic [127:0] expected [2 * MAX_ROWS];
  int rows;

  logic         schedule_valid [MAX_CYCLES];
  logic [255:0] schedule_key   [MAX_CYCLES];
  logic [13:0]  schedule_tag   [MAX_CYCLES];
  logic         schedule_query [MAX_CYCLES];
  logic [255:0] schedule_qdata [MAX_CYCLES];
  int           schedule_row_done [MAX_CYCLES];
  int cycles;

  int cycle = 0;
  int errors = 0;
  int checked = 0;
  int row_done_cycle [MAX_ROWS];

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors");
    end
    if (!$value$plusargs("rows=%d", rows)) begin
      $fatal(1, "no +rows");
    end
    if (rows > MAX_ROWS) begin
      $fatal(1, "too many rows");
    end
    $readmemh({path, "/chain_records.hex"}, records);
    $readmemh({path, "/chain_expected.hex"}, expected);

    for (int c = 0; c < MAX_CYCLES; c++) begin
      schedule_valid[c] = 1'b0;
      schedule_query[c] = 1'b0;
      schedule_row_done[c] = -1;
    end
    cycles = 4;
    for (int r = 0; r < rows; r++) begin
      logic [255:0] control;
      control = records[RECORD_WORDS * r];
      cycles += int'(control[15:8]);
      if (cycles % 2 == 1) begin
        cycles += 1;
      end
      for (int word = 0; word < 32; word++) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          logic [13:0] tag;
          tag = '0;
          tag[13] = control[4];
          tag[12] = control[5];
          tag[11:8] = control[3:0];
          tag[7:3] = 5'(word);
          tag[2] = 1'(slice);
          tag[1] = (word < 2) && (slice == 0);
          schedule_valid[cycles] = 1'b1;
          schedule_key[cycles] = records[RECORD_WORDS * r + 3 + word];
          schedule_tag[cycles] = tag;
          if (tag[1]) begin
            schedule_query[cycles] = 1'b1;
            schedule_qdata[cycles] = records[RECORD_WORDS * r + 1 + word];
          end
          if (word == 31 && slice == SLICES - 1) begin
            schedule_row_done[cycles] = r;
          end
          cycles += 1;
        end
      end
    end
    cycles += 40;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "schedule overflow");
    end
  end

  assign k_arriving = (cycle + 1 < MAX_CYCLES) ? schedule_valid[cycle + 1] : 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 2) begin
      rst <= 1'b0;
    end
  end

  // K ring and query buffer read registers: inputs of cycle c enter the transport
  // register at edge c + 1
  always @(negedge clk) begin
    k_valid <= schedule_valid[cycle];
    q_valid <= schedule_query[cycle];
    if (schedule_valid[cycle]) begin
      k_data <= schedule_key[cycle];
      k_tag <= schedule_tag[cycle];
    end else begin
      k_data <= {8{$urandom}};
      k_tag <= 14'($urandom);
    end
    if (schedule_query[cycle]) begin
      q_data <= schedule_qdata[cycle];
    end else begin
      q_data <= {8{$urandom}};
    end
    if (schedule_row_done[cycle] >= 0) begin
      row_done_cycle[schedule_row_done[cycle]] = cycle;
    end
  end

  // P checks: a register loaded at edge e is seen at the next posedge with cycle == e
  int l_check_row [MAX_CYCLES];
  int l_check_index [MAX_CYCLES];

  initial begin
    for (int c = 0; c < MAX_CYCLES; c++) begin
      l_check_row[c] = -1;
    end
  end

  always @(posedge clk) begin
    if (!rst && p_valid) begin
      int r;
      logic [127:0] fields;
      r = checked;
      if (r >= rows) begin
        $display("ERROR extra P vector");
        errors++;
      end else begin
        fields = expected[2 * r + 1];
        if (p_vec !== expected[2 * r] || p_delta !== fields[7:0] || p_first !== fields[8] || p_row !== fields[15:12]) begin
          if (errors < 20) begin
            $display("ERROR row %0d: p %032x delta %0d first %0d row %0d, expected p %032x delta %0d first %0d row %0d",
                     r, p_vec, p_delta, p_first, p_row, expected[2 * r], fields[7:0], fields[8], fields[15:12]);
          end
          errors++;
        end
        // The P register is loaded QK_TO_P - 1 edges after the transport register
        // captured the row's last K word (edge row_done + 1)
        if (cycle - (row_done_cycle[r] + 1) != QK_TO_P - 1) begin
          if (errors < 20) begin
            $display("ERROR row %0d: P register loaded %0d cycles after the last K word entered transport",
                     r, cycle - (row_done_cycle[r] + 1));
          end
          errors++;
        end
        l_check_row[cycle + L_READ_DELAY] = int'(p_row);
        l_check_index[cycle + L_READ_DELAY] = r;
      end
      checked++;
    end
  end

  always @(negedge clk) begin
    if (l_check_row[cycle] >= 0) begin
      l_rd_row <= 4'(l_check_row[cycle]);
    end else begin
      l_rd_row <= 4'($urandom);
    end
  end

  always @(posedge clk) begin
    if (l_check_row[cycle] >= 0) begin
      logic [127:0] fields;
      fields = expected[2 * l_check_index[cycle] + 1];
      if (l_rd_data !== fields[63:32]) begin
        if (errors < 20) begin
          $display("ERROR row %0d: l %08x expected %08x", l_check_index[cycle], l_rd_data, fields[63:32]);
        end
        errors++;
      end
      if (u_softmax.maximum[l_check_row[cycle]] !== fields[89:64]) begin
        if (errors < 20) begin
          $display("ERROR row %0d: M %07x expected %07x", l_check_index[cycle], u_softmax.maximum[l_check_row[cycle]], fields[89:64]);
        end
        errors++;
      end
    end
    if (cycle == cycles) begin
      if (checked != rows) begin
        $display("ERROR %0d P vectors of %0d", checked, rows);
        errors++;
      end
      if (qk_busy || softmax_busy) begin
        $display("ERROR busy at the end");
        errors++;
      end
      $display("qk_array and softmax width %0d: %0d rows checked, %0d errors", ARRAY_WIDTH, checked, errors);
      if (errors == 0) begin
        $display("PASS");
      end else begin
        $display("FAIL");
      end
      $finish;
    end
  end

endmodule
