// Query buffer macro with falling-edge input registers
module sram_query (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic         ce_fall;
  logic         we_fall;
  logic [5:0]   addr_fall;
  logic [255:0] wdata_fall;

  // Falling-edge input registers
  // The macro needs 50 ps of hold, which a launch half a period before its clock edge meets without delay cells.
  always_ff @(negedge clk) begin
    ce_fall <= ce;
    we_fall <= we;
    addr_fall <= addr;
    wdata_fall <= wdata;
  end

  fakeram7_64x256 u_macro (
    .rd_out  (rdata),
    .addr_in (addr_fall),
    .we_in   (we_fall),
    .wd_in   (wdata_fall),
    .clk     (clk),
    .ce_in   (ce_fall)
  );

endmodule
