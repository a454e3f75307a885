// Unit bench for the SRAM wrappers, the macro models with their probes, and the clock gate
module tb_wrappers;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime PERIOD = 0.889;

  logic clk = 1'b0;
  int errors = 0;
  int edge_count = 0;

  always #(PERIOD / 2) clk = ~clk;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  function automatic void fail(input string check, input string message);
    errors++;
    $display("CHECK FAIL %s: %s at %.3f ns", check, message, $realtime);
  endfunction

  // Ring banks under K-ring and V-ring instance names
  // Every macro input comes from a bench register loaded at the rising edge from its _next
  // value, as in the RTL, so the wrappers' gate enables (the _next values of ce and we) are
  // valid before the edge.
  logic         ring_ce;
  logic         ring_we;
  logic [7:0]   ring_addr;
  logic [255:0] ring_wdata;
  logic         ring_ce_next;
  logic         ring_we_next;
  logic [7:0]   ring_addr_next;
  logic [255:0] ring_wdata_next;
  logic [255:0] k_rdata;
  logic [255:0] v_rdata;

  if (1) begin : u_k_ring
    sram_ring_bank u_bank0 (
      .clk         (clk),
      .test_enable (1'b0),
      .access_next (ring_ce_next),
      .write_next  (ring_we_next),
      .ce          (ring_ce),
      .we          (ring_we),
      .addr        (ring_addr),
      .wdata       (ring_wdata),
      .rdata       (k_rdata)
    );
  end

  if (1) begin : u_v_ring
    sram_ring_bank u_bank0 (
      .clk         (clk),
      .test_enable (1'b0),
      .access_next (ring_ce_next),
      .write_next  (ring_we_next),
      .ce          (ring_ce),
      .we          (ring_we),
      .addr        (ring_addr),
      .wdata       (ring_wdata),
      .rdata       (v_rdata)
    );
  end

  // Query buffer and output buffer
  logic         query_ce;
  logic         query_we;
  logic [5:0]   query_addr;
  logic [255:0] query_wdata;
  logic [255:0] query_rdata;
  logic         output_ce;
  logic         output_we;
  logic [7:0]   output_addr;
  logic [127:0] output_wdata;
  logic [127:0] output_rdata;
  logic         query_ce_next;
  logic         query_we_next;
  logic [5:0]   query_addr_next;
  logic [255:0] query_wdata_next;
  logic         output_ce_next;
  logic         output_we_next;
  logic [7:0]   output_addr_next;
  logic [127:0] output_wdata_next;

  // Input registers of the bench
  always @(posedge clk) begin
    ring_ce <= ring_ce_next;
    ring_we <= ring_we_next;
    ring_addr <= ring_addr_next;
    ring_wdata <= ring_wdata_next;
    query_ce <= query_ce_next;
    query_we <= query_we_next;
    query_addr <= query_addr_next;
    query_wdata <= query_wdata_next;
    output_ce <= output_ce_next;
    output_we <= output_we_next;
    output_addr <= output_addr_next;
    output_wdata <= output_wdata_next;
  end

  sram_query u_query (
    .clk         (clk),
    .test_enable (1'b0),
    .access_next (query_ce_next),
    .write_next  (query_we_next),
    .ce          (query_ce),
    .we          (query_we),
    .addr        (query_addr),
    .wdata       (query_wdata),
    .rdata       (query_rdata)
  );

  sram_output u_output (
    .clk         (clk),
    .test_enable (1'b0),
    .access_next (output_ce_next),
    .write_next  (output_we_next),
    .ce          (output_ce),
    .we          (output_we),
    .addr        (output_addr),
    .wdata       (output_wdata),
    .rdata       (output_rdata)
  );

  // Clock gate
  logic gate_enable = 1'b0;
  logic gate_test_enable = 1'b0;
  logic gated_clk;
  int   gated_edges = 0;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (gate_test_enable),
    .gclk        (gated_clk)
  );

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  // Next launch point, just after a rising edge, like a register output
  task automatic launch_step();
    @(posedge clk);
    #0.1;
  endtask

  // Inputs for the next rising edge; the bench registers take them there
  task automatic drive_ring(input logic ce, input logic we, input logic [7:0] addr, input logic [255:0] data);
    ring_ce_next <= ce;
    ring_we_next <= we;
    ring_addr_next <= addr;
    ring_wdata_next <= data;
  endtask

  task automatic drive_query(input logic ce, input logic we, input logic [5:0] addr, input logic [255:0] data);
    query_ce_next <= ce;
    query_we_next <= we;
    query_addr_next <= addr;
    query_wdata_next <= data;
  endtask

  task automatic drive_output(input logic ce, input logic we, input logic [7:0] addr, input logic [127:0] data);
    output_ce_next <= ce;
    output_we_next <= we;
    output_addr_next <= addr;
    output_wdata_next <= data;
  endtask

  function automatic logic [255:0] pattern(input int seed);
    logic [255:0] word;
    for (int i = 0; i < 8; i++) begin
      word[32*i +: 32] = 32'h9E37_79B9 * (seed + 1) + i * 32'h0101_0101;
    end
    return word;
  endfunction

  // Ring bank: replace on write, old word on a write, hold with ce = 0, latency 2
  // Each drive takes effect at the next rising edge, and a check at the falling edge sees the
  // value that a register takes at the next rising edge.
  task automatic test_ring_bank();
    logic [255:0] first;
    logic [255:0] second;
    first = pattern(1);
    second = ~first & pattern(2);
    drive_ring(1'b1, 1'b1, 8'd31, first);
    launch_step();
    drive_ring(1'b1, 1'b1, 8'd31, second);
    launch_step();
    drive_ring(1'b1, 1'b1, 8'd31, first);
    launch_step();
    // Launch edge a of the read
    drive_ring(1'b1, 1'b0, 8'd31, '0);
    launch_step();
    @(negedge clk);
    if (k_rdata !== second) begin
      fail("write_returns_old_word", "a write did not return the old word");
    end
    drive_ring(1'b0, 1'b0, 8'd0, '0);
    launch_step();
    @(negedge clk);
    // Taken by a register at a+2
    if (k_rdata !== first || v_rdata !== first) begin
      fail("ring_latency", "read data is not usable at the second edge after the read was launched");
    end
    repeat (3) launch_step();
    @(negedge clk);
    if (k_rdata !== first) begin
      fail("read_hold", "rd_out did not hold with ce = 0");
    end
    // Replace, not OR: 'second' has no bit in common with 'first'
    drive_ring(1'b1, 1'b1, 8'd7, first);
    launch_step();
    drive_ring(1'b1, 1'b1, 8'd7, second);
    launch_step();
    drive_ring(1'b1, 1'b0, 8'd7, '0);
    launch_step();
    drive_ring(1'b0, 1'b0, 8'd0, '0);
    launch_step();
    @(negedge clk);
    if (k_rdata !== second) begin
      fail("write_replaces", "a write did not replace the word");
    end
  endtask

  // Probes: K-ring reads of word 31 only, with the time of the macro's sampling edge
  task automatic test_probes();
    realtime sample_time;
    int k_reads_before;
    int obuf_before;
    k_reads_before = tb_probe_pkg::k_word31_read_time.size();
    obuf_before = tb_probe_pkg::obuf_write_addr.size();
    drive_ring(1'b1, 1'b0, 8'd63, '0);
    launch_step();
    drive_ring(1'b1, 1'b0, 8'd62, '0);
    launch_step();
    sample_time = $realtime - 0.1;
    drive_ring(1'b1, 1'b1, 8'd95, '0);
    launch_step();
    drive_ring(1'b0, 1'b0, 8'd0, '0);
    drive_output(1'b1, 1'b1, 8'd200, 128'h1234);
    launch_step();
    drive_output(1'b1, 1'b0, 8'd201, '0);
    launch_step();
    drive_output(1'b0, 1'b0, 8'd0, '0);
    repeat (3) launch_step();
    if (tb_probe_pkg::k_word31_read_time.size() != k_reads_before + 1) begin
      fail("probe_k_ring", $sformatf("%0d K-ring word-31 reads recorded, expected 1",
                                     tb_probe_pkg::k_word31_read_time.size() - k_reads_before));
    end else if (tb_probe_pkg::k_word31_read_time[$] != sample_time) begin
      fail("probe_k_ring", $sformatf("read recorded at %.3f ns, macro sampled at %.3f ns",
                                     tb_probe_pkg::k_word31_read_time[$], sample_time));
    end
    if (tb_probe_pkg::obuf_write_addr.size() != obuf_before + 1) begin
      fail("probe_obuf", "output-buffer write not recorded once");
    end else if (tb_probe_pkg::obuf_write_addr[$] != 200) begin
      fail("probe_obuf", "output-buffer write address wrong");
    end
  endtask

  // Query buffer and output buffer round trip
  task automatic test_query_output();
    drive_query(1'b1, 1'b1, 6'd63, pattern(5));
    drive_output(1'b1, 1'b1, 8'd255, pattern(6)[127:0]);
    launch_step();
    drive_query(1'b1, 1'b0, 6'd63, '0);
    drive_output(1'b1, 1'b0, 8'd255, '0);
    launch_step();
    drive_query(1'b0, 1'b0, 6'd0, '0);
    drive_output(1'b0, 1'b0, 8'd0, '0);
    launch_step();
    @(negedge clk);
    if (query_rdata !== pattern(5) || output_rdata !== pattern(6)[127:0]) begin
      fail("query_output_round_trip", "query or output buffer returned a wrong word");
    end
  endtask

  // Gated input registers of every wrapper
  // A write, then a read with other write data, then an idle cycle with another address.
  // After the falling edge of each launch the macro's inputs are checked: chip enable and
  // write enable follow ce and we on every cycle, so both are 0 on the first idle cycle; the
  // write data changes only on a write and the address only on an access.
  task automatic test_gated_inputs();
    logic [255:0] written;
    logic [255:0] other;
    written = pattern(11);
    other = ~written;
    drive_ring(1'b1, 1'b1, 8'd40, written);
    drive_query(1'b1, 1'b1, 6'd40, written);
    drive_output(1'b1, 1'b1, 8'd40, written[127:0]);
    launch_step();
    drive_ring(1'b1, 1'b0, 8'd41, other);
    drive_query(1'b1, 1'b0, 6'd41, other);
    drive_output(1'b1, 1'b0, 8'd41, other[127:0]);
    @(negedge clk);
    #0.1;
    check_inputs("write", 1'b1, 1'b1, 8'd40, written);
    launch_step();
    drive_ring(1'b0, 1'b0, 8'd42, written);
    drive_query(1'b0, 1'b0, 6'd42, written);
    drive_output(1'b0, 1'b0, 8'd42, written[127:0]);
    @(negedge clk);
    #0.1;
    check_inputs("read", 1'b1, 1'b0, 8'd41, written);
    launch_step();
    drive_ring(1'b0, 1'b0, 8'd43, other);
    drive_query(1'b0, 1'b0, 6'd43, other);
    drive_output(1'b0, 1'b0, 8'd43, other[127:0]);
    @(negedge clk);
    #0.1;
    check_inputs("first idle", 1'b0, 1'b0, 8'd41, written);
    launch_step();
    @(negedge clk);
    #0.1;
    check_inputs("second idle", 1'b0, 1'b0, 8'd41, written);
    launch_step();
  endtask

  task automatic check_inputs(input string step, input logic ce, input logic we, input logic [7:0] addr,
                              input logic [255:0] data);
    if (u_k_ring.u_bank0.u_macro.ce_in !== ce || u_k_ring.u_bank0.u_macro.we_in !== we) begin
      fail("enables_fall_ring", $sformatf("%s: ring bank ce_in %b we_in %b", step,
                                          u_k_ring.u_bank0.u_macro.ce_in, u_k_ring.u_bank0.u_macro.we_in));
    end
    if (u_query.u_macro.ce_in !== ce || u_query.u_macro.we_in !== we) begin
      fail("enables_fall_query", $sformatf("%s: query buffer ce_in %b we_in %b", step,
                                           u_query.u_macro.ce_in, u_query.u_macro.we_in));
    end
    if (u_output.u_macro.ce_in !== ce || u_output.u_macro.we_in !== we) begin
      fail("enables_fall_output", $sformatf("%s: output buffer ce_in %b we_in %b", step,
                                            u_output.u_macro.ce_in, u_output.u_macro.we_in));
    end
    if (u_k_ring.u_bank0.u_macro.addr_in !== addr || u_query.u_macro.addr_in !== addr[5:0]
        || u_output.u_macro.addr_in !== addr) begin
      fail("address_held", $sformatf("%s: address not the last access's", step));
    end
    if (u_k_ring.u_bank0.u_macro.wd_in !== data || u_query.u_macro.wd_in !== data
        || u_output.u_macro.wd_in !== data[127:0]) begin
      fail("write_data_held", $sformatf("%s: write data not the last write's", step));
    end
  endtask

  // Clock gate: passes edges while enabled, none while disabled, all in test
  // Counts are read at falling edges, away from the gated edges.
  task automatic test_clock_gate();
    int edges_before;
    @(posedge clk);
    gate_enable <= 1'b0;
    @(negedge clk);
    edges_before = gated_edges;
    repeat (5) @(negedge clk);
    if (gated_edges != edges_before) begin
      fail("clock_gate", "edges passed while disabled");
    end
    gate_enable <= 1'b1;
    edges_before = gated_edges;
    repeat (5) @(negedge clk);
    if (gated_edges != edges_before + 5) begin
      fail("clock_gate", $sformatf("%0d edges passed while enabled, expected 5", gated_edges - edges_before));
    end
    // An enable change in the high phase does not cut the pulse
    @(posedge clk);
    #0.1;
    gate_enable = 1'b0;
    #0.1;
    if (gated_clk !== 1'b1) begin
      fail("clock_gate", "enable change in the high phase cut the pulse");
    end
    @(negedge clk);
    gate_test_enable <= 1'b1;
    edges_before = gated_edges;
    repeat (4) @(negedge clk);
    if (gated_edges != edges_before + 4) begin
      fail("clock_gate", "test enable does not open the gate");
    end
    gate_test_enable <= 1'b0;
    @(negedge clk);
    edges_before = gated_edges;
    repeat (4) @(negedge clk);
    if (gated_edges != edges_before) begin
      fail("clock_gate", "edges passed after test enable fell");
    end
  endtask

  initial begin
    ring_ce_next = 1'b0;
    ring_we_next = 1'b0;
    ring_addr_next = '0;
    ring_wdata_next = '0;
    query_ce_next = 1'b0;
    query_we_next = 1'b0;
    query_addr_next = '0;
    query_wdata_next = '0;
    output_ce_next = 1'b0;
    output_we_next = 1'b0;
    output_addr_next = '0;
    output_wdata_next = '0;
    repeat (3) @(posedge clk);
    test_ring_bank();
    test_probes();
    test_query_output();
    test_gated_inputs();
    test_clock_gate();
    if (errors == 0) begin
      $display("WRAPPERS PASS");
    end else begin
      $display("WRAPPERS FAIL %0d", errors);
    end
    $finish;
  end

endmodule
