// Unit-test stand-in for the ring bank wrapper: falling-edge input registers,
// macro access at the rising edge, read data held while the macro is idle
module sram_ring_bank (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         access_next,
  input  logic         write_next,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic [255:0] memory [256];
  logic         ce_fall;
  logic         we_fall;
  logic [7:0]   addr_fall;
  logic [255:0] wdata_fall;

  always_ff @(negedge clk) begin
    ce_fall <= ce;
    we_fall <= we;
    addr_fall <= addr;
    wdata_fall <= wdata;
  end

  always_ff @(posedge clk) begin
    if (ce_fall) begin
      if (we_fall) begin
        memory[addr_fall] <= wdata_fall;
      end
      rdata <= memory[addr_fall];
    end
  end

endmodule
