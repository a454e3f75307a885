// Directed bench of the fill unit with the K and V rings and the query buffer:
// fills against long reads of the same bank, the outstanding-request limit,
// dropping fills while aborting, and the port hold.
`timescale 1ns / 1ps

// Macro contents: inside the macro model behind a project wrapper, or in the stand-in
`ifdef MACRO_MODELS
`define MACRO_MEMORY u_macro.memory
`else
`define MACRO_MEMORY memory
`endif

module fill_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic port_hold = 1'b1;
  always #1 clk = !clk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;
  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // Walker side
  logic        rq_valid = 1'b0;
  logic        rq_ready;
  logic [31:0] rq_word = '0;
  logic [4:0]  rq_slot = '0;
  logic        rq_qhalf = 1'b0;
  logic        aborting = 1'b0;
  logic        fill_done;
  logic [1:0]  fill_done_kind;
  logic [4:0]  fill_done_slot;
  logic        fill_done_qhalf;
  logic        fill_idle;

  // Ports
  logic         req_valid;
  logic         req_ready = 1'b1;
  logic [31:0]  req_data;
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [255:0] fill_data = '0;

  // Reads driven by the bench
  logic         k_rd_valid = 1'b0;
  logic [4:0]   k_rd_slot = '0;
  logic [4:0]   k_rd_word = '0;
  logic         q_rd_valid = 1'b0;
  logic [5:0]   q_rd_addr = '0;

  logic         k_wr_valid;
  logic         k_wr_ready;
  logic [4:0]   k_wr_slot;
  logic [4:0]   k_wr_word;
  logic [255:0] k_wr_data;
  logic         v_wr_valid;
  logic         v_wr_ready;
  logic [4:0]   v_wr_slot;
  logic [4:0]   v_wr_word;
  logic [255:0] v_wr_data;
  logic         q_wr_valid;
  logic         q_wr_ready;
  logic [5:0]   q_wr_addr;
  logic [255:0] q_wr_data;
  logic         k_data_valid;
  logic [255:0] k_data;
  logic [13:0]  k_data_tag;
  logic         k_pending;
  logic         v_data_valid;
  logic [255:0] v_data;
  logic [13:0]  v_data_tag;
  logic         v_pending;
  logic         q_data_valid;
  logic [255:0] q_data;

  fill_unit u_fill_unit (
    .clk             (clk),
    .rst             (rst),
    .test_enable     (1'b0),
    .port_hold       (port_hold),
    .rq_valid        (rq_valid),
    .rq_ready        (rq_ready),
    .rq_word         (rq_word),
    .rq_slot         (rq_slot),
    .rq_qhalf        (rq_qhalf),
    .aborting        (aborting),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_data        (req_data),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_data       (fill_data),
    .k_wr_valid      (k_wr_valid),
    .k_wr_ready      (k_wr_ready),
    .k_wr_slot       (k_wr_slot),
    .k_wr_word       (k_wr_word),
    .k_wr_data       (k_wr_data),
    .v_wr_valid      (v_wr_valid),
    .v_wr_ready      (v_wr_ready),
    .v_wr_slot       (v_wr_slot),
    .v_wr_word       (v_wr_word),
    .v_wr_data       (v_wr_data),
    .q_wr_valid      (q_wr_valid),
    .q_wr_ready      (q_wr_ready),
    .q_wr_addr       (q_wr_addr),
    .q_wr_data       (q_wr_data),
    .fill_done       (fill_done),
    .fill_done_kind  (fill_done_kind),
    .fill_done_slot  (fill_done_slot),
    .fill_done_qhalf (fill_done_qhalf),
    .fill_idle       (fill_idle)
  );

  ring u_k_ring (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (1'b0),
    .rd_valid      (k_rd_valid),
    .rd_slot       (k_rd_slot),
    .rd_word       (k_rd_word),
    .rd_tag        (14'd0),
    .rd_data_valid (k_data_valid),
    .rd_data       (k_data),
    .rd_data_tag   (k_data_tag),
    .rd_pending    (k_pending),
    .wr_valid      (k_wr_valid),
    .wr_ready      (k_wr_ready),
    .wr_slot       (k_wr_slot),
    .wr_word       (k_wr_word),
    .wr_data       (k_wr_data)
  );

  ring u_v_ring (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (1'b0),
    .rd_valid      (1'b0),
    .rd_slot       (5'd0),
    .rd_word       (5'd0),
    .rd_tag        (14'd0),
    .rd_data_valid (v_data_valid),
    .rd_data       (v_data),
    .rd_data_tag   (v_data_tag),
    .rd_pending    (v_pending),
    .wr_valid      (v_wr_valid),
    .wr_ready      (v_wr_ready),
    .wr_slot       (v_wr_slot),
    .wr_word       (v_wr_word),
    .wr_data       (v_wr_data)
  );

  query_buffer u_query_buffer (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (1'b0),
    .rd_valid      (q_rd_valid),
    .rd_addr       (q_rd_addr),
    .rd_data_valid (q_data_valid),
    .rd_data       (q_data),
    .wr_valid      (q_wr_valid),
    .wr_ready      (q_wr_ready),
    .wr_addr       (q_wr_addr),
    .wr_data       (q_wr_data)
  );

  // Generated data
  function automatic logic [255:0] cube_word(input logic [31:0] request, input logic [4:0] word);
    logic [255:0] value;
    for (int part = 0; part < 8; part++) begin
      value[32 * part +: 32] = {request[15:0], 3'(part), word, request[25:24], 6'h2a} ^ 32'h5a5a0000;
    end
    return value;
  endfunction

  function automatic logic [255:0] ring_word(input bit value_ring, input logic [4:0] slot, input logic [4:0] word);
    logic [7:0] address;
    address = {slot[4:2], word};
    case ({value_ring, slot[1:0]})
      3'd0: return u_k_ring.u_bank0.`MACRO_MEMORY[address];
      3'd1: return u_k_ring.u_bank1.`MACRO_MEMORY[address];
      3'd2: return u_k_ring.u_bank2.`MACRO_MEMORY[address];
      3'd3: return u_k_ring.u_bank3.`MACRO_MEMORY[address];
      3'd4: return u_v_ring.u_bank0.`MACRO_MEMORY[address];
      3'd5: return u_v_ring.u_bank1.`MACRO_MEMORY[address];
      3'd6: return u_v_ring.u_bank2.`MACRO_MEMORY[address];
      default: return u_v_ring.u_bank3.`MACRO_MEMORY[address];
    endcase
  endfunction

  // NoC model
  logic [31:0] answers [$];
  int          answer_word = 0;
  bit          answering = 1'b1;
  int          fill_gap = 0;
  int          request_total = 0;
  int          fill_total = 0;

  // A transfer counts whenever valid and ready are both 1; the NoC stop is
  // flushed with the core reset.
  always @(posedge clk) begin
    logic offer;
    if (rst) begin
      answers.delete();
      answer_word = 0;
      fill_valid <= 1'b0;
    end else begin
      if (req_valid && req_ready) begin
        answers.push_back(req_data);
        request_total++;
      end
      if (fill_valid && fill_ready) begin
        fill_total++;
        if (answer_word == 31) begin
          void'(answers.pop_front());
          answer_word = 0;
        end else begin
          answer_word = answer_word + 1;
        end
      end
      if (!(fill_valid && !fill_ready)) begin
        offer = answering && (answers.size() != 0) && ($urandom_range(99) >= fill_gap);
        fill_valid <= offer;
        if (offer) fill_data <= cube_word(answers[0], 5'(answer_word));
      end
    end
  end

  // Walker model: requests and completion bookkeeping
  logic [31:0] key_request [32];
  logic [31:0] value_request [32];
  logic [31:0] query_request [2];
  int          done_total = 0;
  longint      last_done_cycle = 0;

  int          handshakes = 0;
  always @(posedge clk) begin
    if (rq_valid && rq_ready) handshakes++;
  end

  // Requests are driven at the falling edge and held until taken
  task automatic request(input logic [1:0] kind, input logic [4:0] slot, input logic [7:0] tag);
    int taken_before;
    @(negedge clk);
    rq_word = {6'd0, kind, 8'd0, 8'd0, tag};
    rq_slot = slot;
    rq_qhalf = slot[0];
    rq_valid = 1'b1;
    taken_before = handshakes;
    while (handshakes == taken_before) @(negedge clk);
    rq_valid = 1'b0;
    case (kind)
      2'd0: query_request[slot[0]] = {6'd0, kind, 16'd0, tag};
      2'd1: key_request[slot] = {6'd0, kind, 16'd0, tag};
      default: value_request[slot] = {6'd0, kind, 16'd0, tag};
    endcase
  endtask

  always @(negedge clk) begin
    if (fill_done) begin
      done_total++;
      last_done_cycle = cycle;
      if (aborting) fail("fill_done while aborting");
      for (int word = 0; word < 32; word++) begin
        case (fill_done_kind)
          2'd0: if (u_query_buffer.u_sram.`MACRO_MEMORY[{fill_done_qhalf, 5'(word)}] != cube_word(query_request[fill_done_qhalf], 5'(word))) fail("fill_done before the Q cube is in the buffer");
          2'd1: if (ring_word(1'b0, fill_done_slot, 5'(word)) != cube_word(key_request[fill_done_slot], 5'(word))) fail("fill_done before the K cube is in the ring");
          default: if (ring_word(1'b1, fill_done_slot, 5'(word)) != cube_word(value_request[fill_done_slot], 5'(word))) fail("fill_done before the V cube is in the ring");
        endcase
      end
    end
  end

  // Reads of K slot 1 (bank 1) with data checked three cycles later
  bit          reading = 1'b0;
  logic [4:0]  read_slot = 5'd1;
  logic [255:0] expected_reads [$];
  int          write_waits = 0;

  always @(posedge clk) begin
    if (k_data_valid) begin
      if (expected_reads.size() == 0) begin
        fail("K data without read");
      end else if (k_data != expected_reads.pop_front()) begin
        fail("K read returned wrong data during fills");
      end
    end
    if (k_rd_valid) expected_reads.push_back(cube_word(key_request[k_rd_slot], k_rd_word));
    k_rd_valid <= reading;
    k_rd_slot <= read_slot;
    k_rd_word <= k_rd_valid ? k_rd_word + 5'd1 : 5'd0;
    if (u_k_ring.write_valid && !u_k_ring.write_commit) write_waits++;
    if (u_k_ring.read1_valid && u_k_ring.bank_we[u_k_ring.read1_bank]) fail("write to the bank being read");
  end

  // Port rules
  logic        request_held = 1'b0;
  logic [31:0] request_held_data;
  always @(posedge clk) begin
    if (request_held && !rst && (!req_valid || req_data != request_held_data)) fail("req_valid withdrawn or req_data changed");
    request_held <= req_valid && !req_ready;
    request_held_data <= req_data;
  end

  task automatic wait_idle(input int limit);
    int count;
    count = 0;
    @(posedge clk);
    @(posedge clk);
    while (!fill_idle && count < limit) begin
      @(posedge clk);
      count++;
    end
    if (!fill_idle) fail("fill unit not idle");
  endtask

  initial begin
    int outstanding;
    int done_before;
    int fill_before;
    repeat (4) @(posedge clk);
    port_hold <= 1'b0;
    @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);

    // Plain fills of each target
    request(2'd1, 5'd1, 8'd1);
    request(2'd2, 5'd2, 8'd2);
    request(2'd0, 5'd0, 8'd3);
    wait_idle(1000);
    if (done_total != 3) fail($sformatf("%0d fill_done, expected 3", done_total));

    // Fills into the bank under continuous reads: the K writes wait, and so
    // does everything behind them, until the reads stop
    fill_gap = 0;
    reading = 1'b1;
    done_before = done_total;
    request(2'd1, 5'd5, 8'd4);
    request(2'd2, 5'd3, 8'd5);
    request(2'd0, 5'd1, 8'd6);
    repeat (800) @(posedge clk);
    if (done_total != done_before) fail("a fill completed while its bank was read");
    if (fill_ready) fail("fill_ready still high with the bank blocked");
    reading = 1'b0;
    wait_idle(1000);
    if (done_total != done_before + 3) fail("fills behind the blocked bank did not complete");
    if (write_waits < 700) fail("K writes did not wait for the reads");

    // Reads of the same bank with a fill into another slot of it, gaps in the fill
    fill_gap = 40;
    reading = 1'b1;
    read_slot = 5'd5;
    request(2'd1, 5'd9, 8'd7);
    repeat (300) @(posedge clk);
    reading = 1'b0;
    wait_idle(2000);
    fill_gap = 0;

    // Outstanding limit
    answering = 1'b0;
    outstanding = 0;
    for (int index = 0; index < 8; index++) begin
      request(2'd1, 5'(16 + index), 8'(16 + index));
    end
    @(negedge clk);
    rq_word = {6'd0, 2'd2, 16'd0, 8'd99};
    rq_slot = 5'd30;
    rq_valid = 1'b1;
    repeat (20) begin
      @(negedge clk);
      if (rq_ready) fail("ninth request taken");
    end
    rq_valid = 1'b0;
    answering = 1'b1;
    wait_idle(2000);
    request(2'd2, 5'd30, 8'd99);
    wait_idle(1000);

    // Abort: words of outstanding requests are taken and dropped
    done_before = done_total;
    fill_before = fill_total;
    request(2'd1, 5'd12, 8'd40);
    request(2'd2, 5'd12, 8'd41);
    request(2'd0, 5'd0, 8'd42);
    while (fill_total < fill_before + 5) @(posedge clk);
    aborting <= 1'b1;
    wait_idle(2000);
    if (fill_total != fill_before + 96) fail("not every word of the aborted requests was taken");
    if (done_total != done_before) fail("fill_done for an aborted request");
    aborting <= 1'b0;
    @(posedge clk);

    // Port hold: ports close one edge later and stay closed; the reset
    // follows port_hold by one edge, as in the reset tree
    request(2'd1, 5'd13, 8'd50);
    while (fill_total < fill_before + 100) @(posedge clk);
    port_hold <= 1'b1;
    @(posedge clk);
    rst <= 1'b1;
    repeat (6) begin
      @(posedge clk);
      if (req_valid || fill_ready) fail("port open during port_hold");
    end
    port_hold <= 1'b0;
    @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    done_before = done_total;
    request(2'd1, 5'd13, 8'd51);
    wait_idle(1000);
    if (done_total != done_before + 1) fail("fill after port hold did not complete");

    $display("requests %0d, fill words %0d, fill_done %0d, K write waits %0d", request_total, fill_total, done_total, write_waits);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("TEST FAIL: watchdog");
    $finish;
  end

endmodule
