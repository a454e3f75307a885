// Scan flush of the stitched netlist: a pseudo-random pattern through every chain in shift mode
module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA_BITS = 64;
  localparam realtime PERIOD = 5ns;

  // Ports of the netlist
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         pclk = 1'b0;
  logic         presetn = 1'b1;
  logic         req_valid;
  logic         req_ready = 1'b0;
  logic [31:0]  req_data;
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [255:0] fill_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [127:0] res_data;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  seguidilla_attn dut (.*);

  // Both clocks at the shift period, in phase
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) pclk = ~pclk;

  // Chain lengths from the stitching report
  int length [CHAINS];
  int unsigned seed = 1;
  int cycles = 0;

  // Pattern and response of each chain, one bit a cycle
  bit applied [CHAINS][$];
  bit observed [CHAINS][$];

  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Bits that disagree with the pattern delayed by shift cycles, inverted when shift is odd
  function automatic int mismatches(int chain, int shift, int bits);
    int count = 0;
    for (int cycle = shift; cycle < shift + bits; cycle++) begin
      if (cycle >= observed[chain].size()) begin
        count++;
      end else if (observed[chain][cycle] != (applied[chain][cycle - shift] ^ shift[0])) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    int unsigned state [CHAINS];

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("FAIL chain %0d: no length given", chain);
        $finish;
      end
      cycles = (length[chain] * 2 + EXTRA_BITS > cycles) ? length[chain] * 2 + EXTRA_BITS : cycles;
    end
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = seed * 32'h9e37_79b9 + chain + 1;
    end

    // Shift
    // Inputs change and outputs are strobed 1 ns before each rising edge. A falling-edge head
    // flop takes the bit at mid-cycle, a rising-edge one at the edge; either way a bit applied
    // at one strobe reaches scan_out by the strobe one chain length later.
    #(PERIOD / 2 - 1ns);
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain].push_back(scan_out[chain]);
        applied[chain].push_back(next_random(state[chain]) >> 31);
        scan_in[chain] = applied[chain][cycle];
      end
      #(PERIOD);
    end

    // Check
    // The pattern of one chain length plus EXTRA_BITS bits fills the whole chain at once.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int bits;
      int wrong;
      bits = length[chain] + EXTRA_BITS;
      wrong = mismatches(chain, length[chain], bits);
      if (wrong == 0) begin
        string polarity;
        polarity = length[chain] % 2 ? "inverted" : "true";
        $display("PASS chain %0d: %0d bits out after %0d cycles, %s", chain, bits, length[chain], polarity);
      end else begin
        int found;
        found = -1;
        for (int shift = 0; shift <= cycles - bits && found < 0; shift++) begin
          if (mismatches(chain, shift, bits) == 0) begin
            found = shift;
          end
        end
        if (found >= 0) begin
          $display("FAIL chain %0d: %0d of %0d bits wrong after %0d cycles; the pattern comes out after %0d",
                   chain, wrong, bits, length[chain], found);
        end else begin
          $display("FAIL chain %0d: %0d of %0d bits wrong after %0d cycles; the pattern never comes out",
                   chain, wrong, bits, length[chain]);
        end
      end
    end
    $display("SIMULATION %0d shift cycles", cycles + 1);
    $finish;
  end

endmodule
