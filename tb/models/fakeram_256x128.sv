// Simulation model of the 256 x 128 output-buffer macro
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  // Access; every write is reported to the bench
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        tb_probe_pkg::record_obuf_write({24'd0, addr_in});
      end
      rd_out <= memory[addr_in];
    end
  end

endmodule
