// Unit bench for qk_array against the model
module qk_array_tb;
  import seguidilla_pkg::*;

  parameter int ARRAY_WIDTH = 32;
  localparam int SLICES = 32 / ARRAY_WIDTH;
  localparam int RECORD_WORDS = 35;
  localparam int MAX_ROWS = 8192;
  localparam int MAX_CYCLES = MAX_ROWS * (32 * SLICES + 16);
  localparam int SCORE_LATENCY = 6;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic gated_clk;
  logic enable_register = 1'b0;
  logic enable_latch = 1'b0;

  logic         k_valid = 1'b0;
  logic [255:0] k_data = '0;
  logic [13:0]  k_tag = '0;
  logic         q_valid = 1'b0;
  logic [255:0] q_data = '0;
  logic         score_valid;
  logic [31:0]  score;
  logic [13:0]  score_tag;
  logic         busy;

  qk_array #(.ARRAY_WIDTH(ARRAY_WIDTH)) dut (
    .clk         (gated_clk),
    .rst         (rst),
    .k_valid     (k_valid),
    .k_data      (k_data),
    .k_tag       (k_tag),
    .q_valid     (q_valid),
    .q_data      (q_data),
    .score_valid (score_valid),
    .score       (score),
    .score_tag   (score_tag),
    .busy        (busy)
  );

  always #0.5 clk = ~clk;

  // Clock gate as in the top: registered enable from busy or a K word arriving in
  // the next cycle or present in this one (the ring's read pending)
  logic arriving;

  always @(posedge clk) begin
    enable_register <= busy | arriving | k_valid | rst;
  end

  always @(negedge clk) begin
    enable_latch <= enable_register;
  end

  assign gated_clk = clk & enable_latch;

  // Vectors
  logic [255:0] records [RECORD_WORDS * MAX_ROWS];
  logic [31:0]  expected [16 * MAX_ROWS];
  int rows;

  // Cycle schedule of the K ring read register
  logic         schedule_valid [MAX_CYCLES];
  logic [255:0] schedule_key   [MAX_CYCLES];
  logic [13:0]  schedule_tag   [MAX_CYCLES];
  logic         schedule_query [MAX_CYCLES];
  logic [255:0] schedule_qdata [MAX_CYCLES];
  int           schedule_key_index [MAX_CYCLES];
  int cycles;

  int cycle = 0;
  int errors = 0;
  int checked = 0;
  int key_done_cycle [16 * MAX_ROWS];
  int tag_expected [16 * MAX_ROWS];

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
    $readmemh({path, "/qk_records.hex"}, records);
    $readmemh({path, "/qk_scores.hex"}, expected);

    // Build the schedule
    cycles = 0;
    for (int c = 0; c < MAX_CYCLES; c++) begin
      schedule_valid[c] = 1'b0;
      schedule_query[c] = 1'b0;
      schedule_key_index[c] = -1;
    end
    cycles = 4;
    for (int r = 0; r < rows; r++) begin
      logic [255:0] control;
      int gap;
      control = records[RECORD_WORDS * r];
      gap = int'(control[15:8]);
      cycles += gap;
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
          if (word % 2 == 1 && slice == SLICES - 1) begin
            schedule_key_index[cycles] = 16 * r + word / 2;
            tag_expected[16 * r + word / 2] = int'(tag);
          end
          cycles += 1;
        end
      end
    end
    cycles += 20;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "schedule overflow");
    end
  end

  assign arriving = (cycle + 1 < MAX_CYCLES) ? schedule_valid[cycle + 1] : 1'b0;

  // Drive the inputs for the cycle that ends at the next edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 2) begin
      rst <= 1'b0;
    end
  end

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
    if (schedule_key_index[cycle] >= 0) begin
      key_done_cycle[schedule_key_index[cycle]] = cycle;
    end
  end

  // Check each score, its tag and its cycle
  always @(posedge clk) begin
    if (!rst && score_valid) begin
      int key;
      key = checked;
      if (key >= 16 * rows) begin
        $display("ERROR extra score %08x", score);
        errors++;
      end else begin
        if (score !== expected[key]) begin
          if (errors < 20) begin
            $display("ERROR key %0d row %0d: score %08x expected %08x", key, key / 16, score, expected[key]);
          end
          errors++;
        end
        if (int'(score_tag) != tag_expected[key]) begin
          if (errors < 20) begin
            $display("ERROR key %0d: tag %04x expected %04x", key, score_tag, tag_expected[key]);
          end
          errors++;
        end
        // The last word entered the transport register at the edge ending its cycle
        if (cycle - 1 != key_done_cycle[key] + SCORE_LATENCY) begin
          if (errors < 20) begin
            $display("ERROR key %0d: score at cycle %0d, last word in cycle %0d", key, cycle - 1, key_done_cycle[key]);
          end
          errors++;
        end
      end
      checked++;
    end
    if (cycle == cycles) begin
      if (checked != 16 * rows) begin
        $display("ERROR %0d scores of %0d", checked, 16 * rows);
        errors++;
      end
      if (busy) begin
        $display("ERROR busy at the end");
        errors++;
      end
      $display("qk_array width %0d: %0d scores checked, %0d errors", ARRAY_WIDTH, checked, errors);
      if (errors == 0) begin
        $display("PASS");
      end else begin
        $display("FAIL");
      end
      $finish;
    end
  end

endmodule
