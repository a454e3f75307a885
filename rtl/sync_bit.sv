// Two-flop level synchronizer, one chain per bit
module sync_bit #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_stage1;

  // Two stages, no reset
  // Neither stage has a reset: the first stage then takes the foreign signal alone, and the
  // chain keeps tracking the other domain while this one is in reset, so the first access
  // after a reset already sees the other domain's true state.
  always_ff @(posedge clk) begin
    sync_stage1 <= d;
    q <= sync_stage1;
  end

endmodule
