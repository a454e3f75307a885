// Free-slot choice: the lowest free slot of the first bank, counting from the
// bank after the last allocated one, that has a free slot. The per-bank search
// is registered, so a slot freed or taken shows one cycle later.
module walker_slot_allocator (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] slot_free,
  input  logic [1:0]  last_bank,
  output logic        found,
  output logic [4:0]  slot
);

  logic [3:0] bank_free;
  logic [2:0] bank_lowest [4];
  logic [3:0] search_free;
  logic [2:0] search_lowest [4];
  logic [1:0] bank;

  // Per-bank search
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      search_free[b] = 1'b0;
      search_lowest[b] = 3'd0;
      for (int local_slot = 7; local_slot >= 0; local_slot--) begin
        if (slot_free[4 * local_slot + b]) begin
          search_free[b] = 1'b1;
          search_lowest[b] = 3'(local_slot);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_free <= '0;
    end else begin
      bank_free <= search_free;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      bank_lowest[b] <= search_lowest[b];
    end
  end

  // Bank choice in rotating order
  always_comb begin
    found = 1'b0;
    bank = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (bank_free[last_bank + 2'd1 + 2'(i)]) begin
        found = 1'b1;
        bank = last_bank + 2'd1 + 2'(i);
      end
    end
  end

  assign slot = {bank_lowest[bank], bank};

endmodule
