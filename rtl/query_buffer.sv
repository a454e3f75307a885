// Query buffer: two halves of one Q cube in a single macro, address
// half * 32 + word. Reads from the sequencer and writes from the fill unit land
// in a channel register stage that drives the macro inputs; a read always gets
// the macro and a write waits in the write register while reads are issued.
// Read data is registered three cycles after issue, aligned with the K ring.
module query_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         rd_valid,
  input  logic [5:0]   rd_addr,
  output logic         rd_data_valid,
  output logic [255:0] rd_data,
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [5:0]   wr_addr,
  input  logic [255:0] wr_data
);

  logic         write_valid;
  logic [5:0]   write_address;
  logic [255:0] write_data;
  logic         write_commit;
  logic         write_take;
  logic         write_valid_next;
  logic [5:0]   write_address_next;

  logic         sram_ce;
  logic         sram_we;
  logic         sram_ce_next;
  logic         sram_we_next;
  logic [5:0]   sram_address;
  logic [255:0] sram_rdata;

  logic         read1_valid;
  logic         read2_valid;

  // Write register
  // A macro write in this cycle is always the word in the write register.
  assign write_commit = sram_we;
  assign wr_ready = !write_valid || write_commit;
  assign write_take = wr_valid && wr_ready;
  assign write_valid_next = write_take || (write_valid && !write_commit);
  assign write_address_next = write_take ? wr_addr : write_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_valid_next;
    end
  end

  // The write register loads only on a take, so its clock is gated by it.
  gated_register #(
    .WIDTH (262)
  ) u_write_register (
    .clk         (clk),
    .enable      (write_take),
    .test_enable (test_enable),
    .d           ({wr_data, wr_addr}),
    .q           ({write_data, write_address})
  );

  // Channel registers driving the macro inputs, reads first
  assign sram_ce_next = rd_valid || write_valid_next;
  assign sram_we_next = !rd_valid && write_valid_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end else begin
      sram_ce <= sram_ce_next;
      sram_we <= sram_we_next;
    end
  end

  always_ff @(posedge clk) begin
    sram_address <= rd_valid ? rd_addr : write_address_next;
  end

  sram_query u_sram (
    .clk         (clk),
    .test_enable (test_enable),
    .access_next (sram_ce_next),
    .write_next  (sram_we_next),
    .ce          (sram_ce),
    .we          (sram_we),
    .addr        (sram_address),
    .wdata       (write_data),
    .rdata       (sram_rdata)
  );

  // Read pipeline and read register
  always_ff @(posedge clk) begin
    if (rst) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
      rd_data_valid <= 1'b0;
    end else begin
      read1_valid <= rd_valid;
      read2_valid <= read1_valid;
      rd_data_valid <= read2_valid;
    end
  end

  always_ff @(posedge clk) begin
    rd_data <= sram_rdata;
  end

endmodule
