// Leading zero count by a binary tree of group merges (zero input gives 2^WIDTH_LOG2)
module qk_leading_zero_count #(
  parameter int WIDTH_LOG2 = 6
) (
  input  logic [2**WIDTH_LOG2-1:0] value,
  output logic [WIDTH_LOG2:0]      count
);

  localparam int WIDTH = 2 ** WIDTH_LOG2;

  // Level l holds groups of 2^l bits: an all-zero flag and the count inside the group
  logic [WIDTH-1:0]                 group_zero  [WIDTH_LOG2+1];
  logic [WIDTH-1:0][WIDTH_LOG2-1:0] group_count [WIDTH_LOG2+1];

  assign group_zero[0] = ~value;
  assign group_count[0] = '0;

  for (genvar level = 0; level < WIDTH_LOG2; level++) begin : g_level
    localparam int GROUPS = WIDTH >> (level + 1);

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic                  high_zero;
      logic                  low_zero;
      logic [WIDTH_LOG2-1:0] high_count;
      logic [WIDTH_LOG2-1:0] low_count;
      logic [WIDTH_LOG2-1:0] merged;

      assign high_zero = group_zero[level][2*group+1];
      assign low_zero = group_zero[level][2*group];
      assign high_count = group_count[level][2*group+1];
      assign low_count = group_count[level][2*group];

      // Upper half empty: count continues into the lower half
      always_comb begin
        merged = high_zero ? low_count : high_count;
        merged[level] = high_zero;
      end

      assign group_zero[level+1][group] = high_zero & low_zero;
      assign group_count[level+1][group] = merged;
    end

    for (genvar group = GROUPS; group < WIDTH; group++) begin : g_unused
      assign group_zero[level+1][group] = 1'b0;
      assign group_count[level+1][group] = '0;
    end
  end

  assign count = group_zero[WIDTH_LOG2][0] ? (WIDTH_LOG2+1)'(WIDTH) : {1'b0, group_count[WIDTH_LOG2][0]};

endmodule
