// Simulation model of the 256 x 256 ring macro
module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [256];
  bit in_k_ring;

  // Instances inside the K ring report reads of word 31
  function automatic bit path_contains(input string path, input string part);
    for (int i = 0; i + part.len() <= path.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    in_k_ring = path_contains($sformatf("%m"), "u_k_ring");
  end

  // Access
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
      if (in_k_ring && !we_in && addr_in[4:0] == 5'd31) begin
        tb_probe_pkg::record_k_word31_read();
      end
    end
  end

endmodule
