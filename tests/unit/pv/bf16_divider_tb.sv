// Unit bench for bf16_divider: one vector per cycle, in the model's normalizer format (O l out)
module bf16_divider_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LATENCY = 6;
  localparam int FIELDS = 3;
  localparam int MAX_VECTORS = 1000000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.4445 clk = ~clk;

  logic [31:0] fields [FIELDS*MAX_VECTORS];
  int          count;

  // Unused entries keep the all-ones pattern, which no dividend has
  string       path;

  logic        in_valid = 1'b0;
  logic        in_last = 1'b0;
  logic [31:0] dividend;
  logic [31:0] divisor;
  logic        out_valid;
  logic        out_last;
  logic [15:0] quotient;
  logic        busy;

  bf16_divider dut (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_last   (in_last),
    .dividend  (dividend),
    .divisor   (divisor),
    .out_valid (out_valid),
    .out_last  (out_last),
    .quotient  (quotient),
    .busy      (busy)
  );

  initial begin
    int errors;
    int checked;
    errors = 0;
    checked = 0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "CHECK FAIL missing +vectors");
    end
    for (int index = 0; index < FIELDS * MAX_VECTORS; index++) begin
      fields[index] = '1;
    end
    $readmemh(path, fields);
    count = 0;
    while (count < MAX_VECTORS && fields[FIELDS * count] != '1) begin
      count++;
    end
    if (count == 0) begin
      $fatal(1, "CHECK FAIL no vectors in %s", path);
    end
    repeat (3) @(negedge clk);
    rst = 1'b0;
    for (int cycle = 0; cycle < count + LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= LATENCY) begin
        int vector;
        vector = cycle - LATENCY;
        checked++;
        if (!out_valid || out_last !== (vector % 4 == 3) || quotient !== fields[FIELDS * vector + 2][15:0]) begin
          errors++;
          if (errors <= 20) begin
            $display("CHECK FAIL div vector %0d: %08x / %08x: got %04x valid %0d last %0d expected %04x", vector,
                     fields[FIELDS * vector], fields[FIELDS * vector + 1], quotient, out_valid, out_last,
                     fields[FIELDS * vector + 2][15:0]);
          end
        end
      end
      in_valid = (cycle < count);
      in_last = (cycle % 4 == 3);
      if (cycle < count) begin
        dividend = fields[FIELDS * cycle];
        divisor = fields[FIELDS * cycle + 1];
      end
    end
    @(negedge clk);
    if (out_valid || busy) begin
      errors++;
      $display("CHECK FAIL div valid or busy after the last vector");
    end
    if (errors == 0 && checked == count) begin
      $display("DIV PASS %0d vectors", count);
    end else begin
      $display("DIV FAIL %0d of %0d vectors", errors, count);
    end
    $finish;
  end

endmodule
