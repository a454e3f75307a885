// Unit bench for fp32_acc: one vector per cycle against the model's results
module fp32_acc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LATENCY = 6;
  localparam int MAX_VECTORS = 1000000;

  logic clk = 1'b0;

  always #0.4445 clk = ~clk;

  logic [107:0] vectors [MAX_VECTORS];
  int           count;

  // Unused entries keep the all-ones pattern, which no vector has
  string        path;

  logic        old_zero;
  logic [31:0] old_value;
  logic [7:0]  old_shift;
  logic [31:0] sum;
  logic [31:0] result;

  fp32_acc dut (
    .clk       (clk),
    .old_zero  (old_zero),
    .old_value (old_value),
    .old_shift (old_shift),
    .sum       (sum),
    .result    (result)
  );

  initial begin
    int errors;
    errors = 0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "CHECK FAIL missing +vectors");
    end
    for (int index = 0; index < MAX_VECTORS; index++) begin
      vectors[index] = '1;
    end
    $readmemh(path, vectors);
    count = 0;
    while (count < MAX_VECTORS && vectors[count] != '1) begin
      count++;
    end
    if (count == 0) begin
      $fatal(1, "CHECK FAIL no vectors in %s", path);
    end
    for (int cycle = 0; cycle < count + LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= LATENCY) begin
        logic [107:0] vector;
        vector = vectors[cycle - LATENCY];
        if (result !== vector[31:0]) begin
          errors++;
          if (errors <= 20) begin
            $display("CHECK FAIL acc vector %0d: zero %0d old %08x shift %0d sum %08x: got %08x expected %08x",
                     cycle - LATENCY, vector[104], vector[103:72], vector[71:64], vector[63:32], result, vector[31:0]);
          end
        end
      end
      if (cycle < count) begin
        old_zero = vectors[cycle][104];
        old_value = vectors[cycle][103:72];
        old_shift = vectors[cycle][71:64];
        sum = vectors[cycle][63:32];
      end
    end
    if (errors == 0) begin
      $display("ACC PASS %0d vectors", count);
    end else begin
      $display("ACC FAIL %0d of %0d vectors", errors, count);
    end
    $finish;
  end

endmodule
