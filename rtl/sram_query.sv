// Query buffer macro with falling-edge input registers
module sram_query (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         access_next,
  input  logic         write_next,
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
  logic         address_clk;
  logic         data_clk;

  // Input register clock gates
  // access_next and write_next are the values that ce and we take at the next rising edge, so
  // the gates are open for the falling edge that samples them. Chip enable and write enable
  // stay on the free clock: gated by their own enables they could never load the 0 that ends
  // an access.
  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (access_next),
    .test_enable (test_enable),
    .gclk        (address_clk)
  );

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (write_next),
    .test_enable (test_enable),
    .gclk        (data_clk)
  );

  // Falling-edge input registers
  // The macro needs 50 ps of hold, which a launch half a period before its clock edge meets without delay cells.
  always_ff @(negedge clk) begin
    ce_fall <= ce;
    we_fall <= we;
  end

  always_ff @(negedge address_clk) begin
    addr_fall <= addr;
  end

  always_ff @(negedge data_clk) begin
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
