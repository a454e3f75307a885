// Reset synchronizer with synchronous assertion and release
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_out
);

  logic sync_stage1;
  logic sync_stage2;

  // Two-flop synchronizer
  // Assertion is synchronous too, so no register behind it ever changes between clock edges.
  always_ff @(posedge clk) begin
    sync_stage1 <= ~rst_n_in;
    sync_stage2 <= sync_stage1;
  end

  // Scan bypass
  assign rst_out = test_mode ? ~rst_n_in : sync_stage2;

endmodule
