// Unit bench for one PV lane (pv_dot16 then fp32_acc) on the model's PV vectors
module pv_lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int DOT_LATENCY = 4;
  localparam int ACC_LATENCY = 6;
  localparam int FIELDS = 7;
  localparam int MAX_VECTORS = 200000;

  logic clk = 1'b0;

  always #0.4445 clk = ~clk;

  // Fields per vector: first, delta, O_old, P, V, SV, O_new; unused entries keep all ones
  logic [127:0] fields [FIELDS*MAX_VECTORS];
  int           count;
  string        path;

  logic [127:0] p_codes;
  logic [127:0] v_codes;
  logic [31:0]  sum;
  logic         old_zero;
  logic [31:0]  old_value;
  logic [7:0]   old_shift;
  logic [31:0]  result;

  pv_dot16 u_dot (
    .clk     (clk),
    .p_codes (p_codes),
    .v_codes (v_codes),
    .sum     (sum)
  );

  fp32_acc u_acc (
    .clk       (clk),
    .old_zero  (old_zero),
    .old_value (old_value),
    .old_shift (old_shift),
    .sum       (sum),
    .result    (result)
  );

  function automatic logic [127:0] field(input int vector, input int index);
    return fields[FIELDS * vector + index];
  endfunction

  initial begin
    int errors;
    errors = 0;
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
    for (int cycle = 0; cycle < count + DOT_LATENCY + ACC_LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= DOT_LATENCY && cycle - DOT_LATENCY < count) begin
        if (sum !== field(cycle - DOT_LATENCY, 5)[31:0]) begin
          errors++;
          if (errors <= 20) begin
            $display("CHECK FAIL lane sum %0d: P %032x V %032x: got %08x expected %08x", cycle - DOT_LATENCY,
                     field(cycle - DOT_LATENCY, 3), field(cycle - DOT_LATENCY, 4), sum, field(cycle - DOT_LATENCY, 5)[31:0]);
          end
        end
      end
      if (cycle >= DOT_LATENCY + ACC_LATENCY) begin
        int vector;
        vector = cycle - DOT_LATENCY - ACC_LATENCY;
        if (result !== field(vector, 6)[31:0]) begin
          errors++;
          if (errors <= 20) begin
            $display("CHECK FAIL lane result %0d: first %0d delta %0d O_old %08x SV %08x: got %08x expected %08x", vector,
                     field(vector, 0)[0], field(vector, 1)[7:0], field(vector, 2)[31:0], field(vector, 5)[31:0], result,
                     field(vector, 6)[31:0]);
          end
        end
      end

      // P and V now, the old value when the sum leaves the dot stages
      if (cycle < count) begin
        p_codes = field(cycle, 3);
        v_codes = field(cycle, 4);
      end
      if (cycle >= DOT_LATENCY && cycle - DOT_LATENCY < count) begin
        old_zero = field(cycle - DOT_LATENCY, 0)[0];
        old_shift = field(cycle - DOT_LATENCY, 1)[7:0];
        old_value = field(cycle - DOT_LATENCY, 2)[31:0];
      end
    end
    if (errors == 0) begin
      $display("LANE PASS %0d vectors", count);
    end else begin
      $display("LANE FAIL %0d of %0d vectors", errors, count);
    end
    $finish;
  end

endmodule
