// Kogge-Stone parallel-prefix adder, sum modulo 2^WIDTH
module qk_prefix_adder #(
  parameter int WIDTH = 43
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] propagate;
  logic [WIDTH-1:0] generate_level [LEVELS+1];
  logic [WIDTH-1:0] propagate_level [LEVELS+1];

  assign propagate = a ^ b;
  assign generate_level[0] = a & b;
  assign propagate_level[0] = propagate;

  // Group generate and propagate over spans of 2^level bits
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      if (bit_index >= SPAN) begin : g_merge
        assign generate_level[level+1][bit_index] = generate_level[level][bit_index] | (propagate_level[level][bit_index] & generate_level[level][bit_index-SPAN]);
        assign propagate_level[level+1][bit_index] = propagate_level[level][bit_index] & propagate_level[level][bit_index-SPAN];
      end else begin : g_keep
        assign generate_level[level+1][bit_index] = generate_level[level][bit_index];
        assign propagate_level[level+1][bit_index] = propagate_level[level][bit_index];
      end
    end
  end

  assign sum = propagate ^ {generate_level[LEVELS][WIDTH-2:0], 1'b0};

endmodule
