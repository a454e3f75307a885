// Output buffer macro with falling-edge input registers
module sram_output (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         access_next,
  input  logic         write_next,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic         ce_fall;
  logic         we_fall;
  logic [7:0]   addr_fall;
  logic [127:0] wdata_fall;

  // Falling-edge input registers
  // The macro needs 50 ps of hold, which a launch half a period before its clock edge meets without delay cells.
  // Chip enable and write enable stay on the free clock: gated by their own enables they could
  // never load the 0 that ends an access. The address is gated on the access and the write data
  // on the write, by access_next and write_next, the values that ce and we take at the next
  // rising edge, so each gate is open for the falling edge that samples them.
  always_ff @(negedge clk) begin
    ce_fall <= ce;
    we_fall <= we;
  end

  gated_register #(
    .WIDTH   (8),
    .FALLING (1'b1)
  ) u_address (
    .clk         (clk),
    .enable      (access_next),
    .test_enable (test_enable),
    .d           (addr),
    .q           (addr_fall)
  );

  gated_register #(
    .WIDTH   (128),
    .FALLING (1'b1)
  ) u_write_data (
    .clk         (clk),
    .enable      (write_next),
    .test_enable (test_enable),
    .d           (wdata),
    .q           (wdata_fall)
  );

  fakeram_256x128 u_macro (
    .rd_out  (rdata),
    .addr_in (addr_fall),
    .we_in   (we_fall),
    .wd_in   (wdata_fall),
    .clk     (clk),
    .ce_in   (ce_fall)
  );

endmodule
