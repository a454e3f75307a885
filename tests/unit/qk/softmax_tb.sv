// Unit bench for softmax against the model
module softmax_tb;
  import seguidilla_pkg::*;

  parameter int ARRAY_WIDTH = 32;
  localparam int SLICES = 32 / ARRAY_WIDTH;
  localparam int KEY_CYCLES = 2 * SLICES;
  localparam int ROW_WORDS = 19;
  localparam int MAX_ROWS = 32768;
  localparam int MAX_CYCLES = MAX_ROWS * (16 * KEY_CYCLES + 16) + 64;
  // Score register of the row's last key to the P output register
  localparam int P_LATENCY = QK_TO_P - 1 - 6;
  // P output register to the cycle in which l[row] is read back
  localparam int L_READ_DELAY = 8;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic gated_clk;
  logic enable_register = 1'b0;
  logic enable_latch = 1'b0;

  logic         score_valid = 1'b0;
  logic [31:0]  score = '0;
  logic [13:0]  score_tag = '0;
  logic         p_valid;
  logic [127:0] p_vec;
  logic [7:0]   p_delta;
  logic         p_first;
  logic [3:0]   p_row;
  logic [3:0]   l_rd_row = '0;
  logic [31:0]  l_rd_data;
  logic         busy;

  softmax dut (
    .clk         (gated_clk),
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
    .busy        (busy)
  );

  always #0.5 clk = ~clk;

  // Clock gate as in the top: registered enable from busy or a score arriving in
  // the next cycle or present in this one (the array's busy)
  logic arriving;

  always @(posedge clk) begin
    enable_register <= busy | arriving | score_valid | rst;
  end

  always @(negedge clk) begin
    enable_latch <= enable_register;
  end

  assign gated_clk = clk & enable_latch;

  // Vectors
  logic [31:0]  inputs [ROW_WORDS * MAX_ROWS];
  logic [127:0] expected [2 * MAX_ROWS];
  int rows;

  logic        schedule_valid [MAX_CYCLES];
  logic [31:0] schedule_score [MAX_CYCLES];
  logic [13:0] schedule_tag   [MAX_CYCLES];
  int          schedule_row_done [MAX_CYCLES];
  int          schedule_preload [MAX_CYCLES];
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
    $readmemh({path, "/softmax_scores.hex"}, inputs);
    $readmemh({path, "/softmax_expected.hex"}, expected);

    for (int c = 0; c < MAX_CYCLES; c++) begin
      schedule_valid[c] = 1'b0;
      schedule_row_done[c] = -1;
      schedule_preload[c] = -1;
    end
    cycles = 4;
    for (int r = 0; r < rows; r++) begin
      logic [31:0] control;
      control = inputs[ROW_WORDS * r];
      cycles += int'(control[15:8]);
      for (int key = 0; key < 16; key++) begin
        logic [13:0] tag;
        tag = '0;
        tag[13] = control[4];
        tag[12] = control[5];
        tag[11:8] = control[3:0];
        tag[7:3] = 5'(2 * key + 1);
        tag[2] = 1'(SLICES - 1);
        cycles += KEY_CYCLES - 1;
        if (key == 0 && control[16]) begin
          schedule_preload[cycles] = r;
        end
        schedule_valid[cycles] = 1'b1;
        schedule_score[cycles] = inputs[ROW_WORDS * r + 1 + key];
        schedule_tag[cycles] = tag;
        if (key == 15) begin
          schedule_row_done[cycles] = r;
        end
        cycles += 1;
      end
    end
    cycles += 40;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "schedule overflow");
    end
  end

  assign arriving = (cycle + 1 < MAX_CYCLES) ? schedule_valid[cycle + 1] : 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 2) begin
      rst <= 1'b0;
    end
  end

  // The score register is loaded at the edge that starts its cycle
  always @(negedge clk) begin
    score_valid <= schedule_valid[cycle];
    if (schedule_valid[cycle]) begin
      score <= schedule_score[cycle];
      score_tag <= schedule_tag[cycle];
    end else begin
      score <= $urandom;
      score_tag <= 14'($urandom);
    end
    if (schedule_row_done[cycle] >= 0) begin
      row_done_cycle[schedule_row_done[cycle]] = cycle;
    end
    // Rows of single model tests start from a given M_old and l_old, written into
    // the row's state registers as the row begins
    if (schedule_preload[cycle] >= 0) begin
      int r;
      logic [31:0] control;
      r = schedule_preload[cycle];
      control = inputs[ROW_WORDS * r];
      dut.maximum[control[3:0]] = inputs[ROW_WORDS * r + 17][25:0];
      dut.u_running_sum.running_sum[control[3:0]] = inputs[ROW_WORDS * r + 18];
    end
  end

  // P checks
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
        if (cycle != row_done_cycle[r] + P_LATENCY) begin
          if (errors < 20) begin
            $display("ERROR row %0d: P in cycle %0d, last score in cycle %0d", r, cycle, row_done_cycle[r]);
          end
          errors++;
        end
        l_check_row[cycle + L_READ_DELAY] = int'(p_row);
        l_check_index[cycle + L_READ_DELAY] = r;
      end
      checked++;
    end
  end

  // l read back while the next row runs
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
      if (dut.maximum[l_check_row[cycle]] !== fields[89:64]) begin
        if (errors < 20) begin
          $display("ERROR row %0d: M %07x expected %07x", l_check_index[cycle], dut.maximum[l_check_row[cycle]], fields[89:64]);
        end
        errors++;
      end
    end
    if (cycle == cycles) begin
      if (checked != rows) begin
        $display("ERROR %0d P vectors of %0d", checked, rows);
        errors++;
      end
      if (busy) begin
        $display("ERROR busy at the end");
        errors++;
      end
      $display("softmax width %0d: %0d rows checked, %0d errors", ARRAY_WIDTH, checked, errors);
      if (errors == 0) begin
        $display("PASS");
      end else begin
        $display("FAIL");
      end
      $finish;
    end
  end

endmodule
