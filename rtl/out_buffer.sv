// Output buffer: FP32 rows O in one 256 x 128 macro, dimension 4i+j of row r at address
// 16r + i, bits [32j+31:32j]. The PV array reads on even cycles and writes on odd cycles by
// its fixed schedule; the normalizer reads on the even cycles the PV array leaves free.
// Read data is registered two edges after the macro inputs, for both readers.
module out_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         parity,
  input  logic         pv_rd_valid,
  input  logic [7:0]   pv_rd_addr,
  output logic [127:0] rd_data,
  input  logic         pv_wr_valid,
  input  logic [7:0]   pv_wr_addr,
  input  logic [127:0] pv_wr_data,
  input  logic         nm_rd_req,
  input  logic [7:0]   nm_rd_addr,
  output logic         nm_rd_grant
);

  // Normalizer slot: the next cycle is even and the PV array does not use it
  assign nm_rd_grant = nm_rd_req && parity && !pv_rd_valid && !pv_wr_valid;

  // Macro input registers
  logic         sram_ce;
  logic         sram_we;
  logic         sram_ce_next;
  logic         sram_we_next;
  logic [7:0]   sram_addr;
  logic [127:0] sram_wdata;
  logic         read_sampled;

  assign sram_ce_next = pv_rd_valid || pv_wr_valid || nm_rd_grant;
  assign sram_we_next = pv_wr_valid && !pv_rd_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
      read_sampled <= 1'b0;
    end else begin
      sram_ce <= sram_ce_next;
      sram_we <= sram_we_next;
      read_sampled <= sram_ce && !sram_we;
    end
  end

  always_ff @(posedge clk) begin
    if (pv_rd_valid) begin
      sram_addr <= pv_rd_addr;
    end else if (pv_wr_valid) begin
      sram_addr <= pv_wr_addr;
    end else begin
      sram_addr <= nm_rd_addr;
    end
  end

  // Write data register, clocked on PV writes only
  gated_register #(
    .WIDTH (128)
  ) u_write_register (
    .clk         (clk),
    .enable      (pv_wr_valid),
    .test_enable (test_enable),
    .d           (pv_wr_data),
    .q           (sram_wdata)
  );

  // Macro
  logic [127:0] sram_rdata;

  sram_output u_sram (
    .clk         (clk),
    .test_enable (test_enable),
    .access_next (sram_ce_next),
    .write_next  (sram_we_next),
    .ce          (sram_ce),
    .we          (sram_we),
    .addr        (sram_addr),
    .wdata       (sram_wdata),
    .rdata       (sram_rdata)
  );

  // Read data register, clocked on reads only
  gated_register #(
    .WIDTH (128)
  ) u_read_register (
    .clk         (clk),
    .enable      (read_sampled),
    .test_enable (test_enable),
    .d           (sram_rdata),
    .q           (rd_data)
  );

endmodule
