// Load-enable duty counter: clock cycles, and cycles each enable is high.
// NAMES lists one name per enable, space-separated, first name for the MSB.
module probe #(
  parameter int    N = 1,
  parameter string NAMES = "enable"
) (
  input logic         clk,
  input logic [N-1:0] enables
);

  longint unsigned cycles = 0;
  longint unsigned high_cycles [N];
  string           path;

  initial path = $sformatf("%m");

  initial begin
    for (int i = 0; i < N; i++) begin
      high_cycles[i] = 0;
    end
  end

  always @(posedge clk) begin
    cycles <= cycles + 1;
    for (int i = 0; i < N; i++) begin
      if (enables[i] === 1'b1) begin
        high_cycles[i] <= high_cycles[i] + 1;
      end
    end
  end

  // Name of the enable at position index (0 = first name = MSB)
  function automatic string name_at(int index);
    int count;
    int start;
    count = 0;
    start = 0;
    for (int c = 0; c <= NAMES.len(); c++) begin
      if (c == NAMES.len() || NAMES.getc(c) == " ") begin
        if (c > start) begin
          if (count == index) begin
            return NAMES.substr(start, c - 1);
          end
          count++;
        end
        start = c + 1;
      end
    end
    return "";
  endfunction

  function automatic int name_count();
    int count;
    count = 0;
    while (name_at(count) != "") begin
      count++;
    end
    return count;
  endfunction

  final begin
    if (name_count() != N) begin
      $display("%%Error: probe %s: %0d names for %0d enables", path, name_count(), N);
    end
    for (int i = 0; i < N; i++) begin
      $display("DUTY %s %s %0d %0d %0.2f", path, name_at(i), high_cycles[N-1-i], cycles,
               (cycles == 0) ? 0.0 : 100.0 * real'(high_cycles[N-1-i]) / real'(cycles));
    end
  end

endmodule
