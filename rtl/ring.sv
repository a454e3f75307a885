// Cube ring (K or transposed V): 32 slots of one cube each in four banks of
// eight slots, slot s in bank s % 4 at macro address (s / 4) * 32 + word.
// Reads from the sequencer and writes from the fill unit land in a channel
// register stage beside the macros that drives the bank inputs. A read always
// gets its bank; a write that meets a read of its bank waits in the write
// register. The bank multiplexer loads the read register three cycles after issue.
module ring (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         rd_valid,
  input  logic [4:0]   rd_slot,
  input  logic [4:0]   rd_word,
  input  logic [13:0]  rd_tag,
  output logic         rd_data_valid,
  output logic [255:0] rd_data,
  output logic [13:0]  rd_data_tag,
  output logic         rd_pending,
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [4:0]   wr_slot,
  input  logic [4:0]   wr_word,
  input  logic [255:0] wr_data
);

  logic         write_valid;
  logic [1:0]   write_bank;
  logic [7:0]   write_address;
  logic [255:0] write_data;
  logic         write_commit;
  logic         write_take;
  logic         write_valid_next;
  logic [1:0]   write_bank_next;
  logic [7:0]   write_address_next;

  logic [3:0]   read_hit;
  logic [3:0]   write_hit;
  logic [3:0]   bank_ce;
  logic [3:0]   bank_we;
  logic [7:0]   bank_address [4];
  logic [255:0] bank_rdata [4];

  logic         read1_valid;
  logic [1:0]   read1_bank;
  logic [13:0]  read1_tag;
  logic         read2_valid;
  logic [3:0]   read2_select;
  logic [13:0]  read2_tag;
  logic [255:0] read_mux;

  // Write register
  // A bank write in this cycle is always the word in the write register, so a
  // new word can be taken in the same cycle.
  assign write_commit = |bank_we;
  assign wr_ready = !write_valid || write_commit;
  assign write_take = wr_valid && wr_ready;
  assign write_valid_next = write_take || (write_valid && !write_commit);
  assign write_bank_next = write_take ? wr_slot[1:0] : write_bank;
  assign write_address_next = write_take ? {wr_slot[4:2], wr_word} : write_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_valid_next;
    end
  end

  // The write register loads only on a take, so its clock is gated by it.
  gated_register #(
    .WIDTH (266)
  ) u_write_register (
    .clk         (clk),
    .enable      (write_take),
    .test_enable (test_enable),
    .d           ({wr_data, wr_slot[1:0], wr_slot[4:2], wr_word}),
    .q           ({write_data, write_bank, write_address})
  );

  // Bank arbitration, reads first
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      read_hit[bank] = rd_valid && (rd_slot[1:0] == 2'(bank));
      write_hit[bank] = write_valid_next && (write_bank_next == 2'(bank)) && !read_hit[bank];
    end
  end

  // Channel registers driving the bank inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      bank_ce <= read_hit | write_hit;
      bank_we <= write_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_address[bank] <= read_hit[bank] ? {rd_slot[4:2], rd_word} : write_address_next;
    end
  end

  // Banks
  sram_ring_bank u_bank0 (
    .clk         (clk),
    .test_enable (test_enable),
    .access_next (read_hit[0] | write_hit[0]),
    .write_next  (write_hit[0]),
    .ce          (bank_ce[0]),
    .we          (bank_we[0]),
    .addr        (bank_address[0]),
    .wdata       (write_data),
    .rdata       (bank_rdata[0])
  );

  sram_ring_bank u_bank1 (
    .clk         (clk),
    .test_enable (test_enable),
    .access_next (read_hit[1] | write_hit[1]),
    .write_next  (write_hit[1]),
    .ce          (bank_ce[1]),
    .we          (bank_we[1]),
    .addr        (bank_address[1]),
    .wdata       (write_data),
    .rdata       (bank_rdata[1])
  );

  sram_ring_bank u_bank2 (
    .clk         (clk),
    .test_enable (test_enable),
    .access_next (read_hit[2] | write_hit[2]),
    .write_next  (write_hit[2]),
    .ce          (bank_ce[2]),
    .we          (bank_we[2]),
    .addr        (bank_address[2]),
    .wdata       (write_data),
    .rdata       (bank_rdata[2])
  );

  sram_ring_bank u_bank3 (
    .clk         (clk),
    .test_enable (test_enable),
    .access_next (read_hit[3] | write_hit[3]),
    .write_next  (write_hit[3]),
    .ce          (bank_ce[3]),
    .we          (bank_we[3]),
    .addr        (bank_address[3]),
    .wdata       (write_data),
    .rdata       (bank_rdata[3])
  );

  // Read pipeline: channel register, macro access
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
    read1_bank <= rd_slot[1:0];
    read1_tag <= rd_tag;
    for (int bank = 0; bank < 4; bank++) begin
      read2_select[bank] <= read1_bank == 2'(bank);
    end
    read2_tag <= read1_tag;
    rd_data_tag <= read2_tag;
  end

  // Bank multiplexer with a one-hot select, and read register
  always_comb begin
    read_mux = '0;
    for (int bank = 0; bank < 4; bank++) begin
      read_mux = read_mux | (bank_rdata[bank] & {256{read2_select[bank]}});
    end
  end

  always_ff @(posedge clk) begin
    rd_data <= read_mux;
  end

  assign rd_pending = read1_valid || read2_valid || rd_data_valid;

endmodule
