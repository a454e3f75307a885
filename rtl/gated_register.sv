// Register on a gated clock, loaded on every edge that its enable lets through.
// Wide registers are gated in slices of at most 32 bits with a gate each, so that every
// gate drives its registers directly, in the place of one leaf buffer of the clock tree
// (whose leaf clusters hold up to 30 sinks).
module gated_register #(
  parameter int WIDTH = 32,
  parameter bit FALLING = 1'b0
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             test_enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam int SLICE = 32;
  localparam int SLICES = (WIDTH + SLICE - 1) / SLICE;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    localparam int LOW = slice * SLICE;
    localparam int BITS = (WIDTH - LOW < SLICE) ? WIDTH - LOW : SLICE;

    logic gated_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (test_enable),
      .gclk        (gated_clk)
    );

    if (FALLING) begin : g_falling
      always_ff @(negedge gated_clk) begin
        q[LOW +: BITS] <= d[LOW +: BITS];
      end
    end else begin : g_rising
      always_ff @(posedge gated_clk) begin
        q[LOW +: BITS] <= d[LOW +: BITS];
      end
    end
  end

endmodule
