// Unit bench for the reset synchronizers, the APB registers and the core side of the crossings
module tb_infra;

  timeunit 1ns;
  timeprecision 1ps;

  // Clocks
  realtime clk_period = 0.889;
  realtime pclk_period = 10.0;
  realtime pclk_offset = 0.3;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  bit binary_crossing = 1'b0;

  initial begin
    if ($value$plusargs("pclk_period=%f", pclk_period)) begin
    end
    if ($value$plusargs("pclk_offset=%f", pclk_offset)) begin
    end
    binary_crossing = $test$plusargs("binary_crossing");
    $display("INFO clk %.3f ns, pclk %.3f ns, pclk offset %.3f ns", clk_period, pclk_period, pclk_offset);
  end

  always #(clk_period / 2) clk = ~clk;

  initial begin
    #(pclk_offset);
    forever #(pclk_period / 2) pclk = ~pclk;
  end

  // Resets
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic test_mode = 1'b0;
  logic core_rst_sync;
  logic port_hold;
  logic rst_cdc;
  logic prst;

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_out   (core_rst_sync)
  );

  // Same two register stages as the reset tree in the top
  always_ff @(posedge clk) begin
    port_hold <= core_rst_sync;
    rst_cdc <= port_hold;
  end

  reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_out   (prst)
  );

  // APB bus
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  // Crossing wires
  logic        start_req;
  logic        abort_req;
  logic        rst_flag_ack;
  logic [23:0] cfg_extent;
  logic        start_ack;
  logic        abort_ack;
  logic        core_rst_flag;
  logic        busy_out;
  logic        aborting_out;
  logic [23:0] done_count_gray;
  logic [23:0] done_count_gray_skewed;

  // Walker side
  logic        walk_start;
  logic [23:0] walk_extent;
  logic        walk_abort;
  logic        walk_command_pending;
  logic        walk_busy;
  logic        walk_aborting;
  logic        query_delivered;

  apb_regs u_apb_regs (
    .pclk                  (pclk),
    .prst                  (prst),
    .psel                  (psel),
    .penable               (penable),
    .pwrite                (pwrite),
    .paddr                 (paddr),
    .pwdata                (pwdata),
    .prdata                (prdata),
    .pready                (pready),
    .pslverr               (pslverr),
    .start_req             (start_req),
    .abort_req             (abort_req),
    .rst_flag_ack          (rst_flag_ack),
    .cfg_extent            (cfg_extent),
    .start_ack_async       (start_ack),
    .abort_ack_async       (abort_ack),
    .core_rst_flag_async   (core_rst_flag),
    .busy_async            (busy_out),
    .aborting_async        (aborting_out),
    .done_count_gray_async (done_count_gray_skewed)
  );

  core_cdc u_core_cdc (
    .clk                  (clk),
    .rst                  (rst_cdc),
    .start_req_async      (start_req),
    .abort_req_async      (abort_req),
    .rst_flag_ack_async   (rst_flag_ack),
    .cfg_extent_async     (cfg_extent),
    .start_ack            (start_ack),
    .abort_ack            (abort_ack),
    .core_rst_flag        (core_rst_flag),
    .walk_start           (walk_start),
    .walk_extent          (walk_extent),
    .walk_abort           (walk_abort),
    .walk_command_pending (walk_command_pending),
    .walk_busy            (walk_busy),
    .walk_aborting        (walk_aborting),
    .query_delivered      (query_delivered),
    .busy_out             (busy_out),
    .aborting_out         (aborting_out),
    .done_count_gray      (done_count_gray)
  );

  // Crossing skew
  // Each count bit reaches pclk with its own delay, so a multi-bit change can be sampled
  // half done. With +binary_crossing the count crosses in binary (a deliberately broken input).
  logic [23:0] crossing_word;
  logic [23:0] crossing_word_skewed;

  always_comb begin
    if (binary_crossing) begin
      for (int i = 0; i < 24; i++) begin
        crossing_word[i] = ^(done_count_gray >> i);
      end
    end else begin
      crossing_word = done_count_gray;
    end
  end

  for (genvar i = 0; i < 24; i++) begin : g_skew
    localparam realtime SKEW = 0.05 * ((i * 7) % 17);
    always @(crossing_word[i]) begin
      crossing_word_skewed[i] <= #(SKEW) crossing_word[i];
    end
  end

  assign done_count_gray_skewed = binary_crossing ? (crossing_word_skewed ^ (crossing_word_skewed >> 1)) : crossing_word_skewed;

  // Walker model
  int walk_length = 3000;
  int deliver_interval = 3;
  int walk_starts = 0;
  int walk_aborts = 0;
  int delivered = 0;
  int remaining = 0;
  int tick = 0;
  int aborting_tail = 0;
  logic [23:0] captured_extent;
  realtime last_walk_start_time = 0.0;
  realtime last_core_release_time = 0.0;
  int errors = 0;

  always @(posedge clk) begin
    query_delivered <= 1'b0;
    if (rst_cdc) begin
      walk_busy <= 1'b0;
      walk_aborting <= 1'b0;
      aborting_tail <= 0;
      delivered <= 0;
    end else begin
      if (walk_abort && !walk_busy) begin
        fail("walk_abort", "walk_abort pulse while the walker is idle");
      end
      if (walk_start) begin
        if (walk_busy) begin
          fail("start_once", "walk_start while the walker is busy");
        end
        walk_busy <= 1'b1;
        walk_aborting <= 1'b0;
        remaining <= walk_length;
        tick <= 0;
        delivered <= 0;
        captured_extent <= walk_extent;
        walk_starts <= walk_starts + 1;
        last_walk_start_time <= $realtime;
      end else if (!walk_busy && aborting_tail > 0) begin
        // A slow walker: aborting falls after busy
        aborting_tail <= aborting_tail - 1;
        if (aborting_tail == 1) begin
          walk_aborting <= 1'b0;
        end
      end else if (walk_busy) begin
        if (walk_abort) begin
          walk_aborting <= 1'b1;
          walk_aborts <= walk_aborts + 1;
          if (remaining > 30) begin
            remaining <= 30;
          end
        end else begin
          remaining <= remaining - 1;
        end
        if (remaining == 1) begin
          // The last delivery comes with the fall of walk_busy; every other aborted walk
          // keeps aborting for 40 cycles after busy
          walk_busy <= 1'b0;
          if (walk_aborting && walk_aborts % 2 == 0) begin
            aborting_tail <= 40;
          end else begin
            walk_aborting <= 1'b0;
          end
          query_delivered <= 1'b1;
          delivered <= delivered + 1;
        end else if (tick == deliver_interval - 1) begin
          // Query cubes already in their last key cube are still delivered during an abort
          tick <= 0;
          query_delivered <= 1'b1;
          delivered <= delivered + 1;
        end else begin
          tick <= tick + 1;
        end
      end
    end
  end

  always @(negedge rst_cdc) begin
    last_core_release_time = $realtime;
  end

  // Reporting
  function automatic void fail(input string check, input string message);
    errors++;
    $display("CHECK FAIL %s: %s at %.3f ns", check, message, $realtime);
  endfunction

  function automatic void pass(input string check);
    $display("CHECK PASS %s", check);
  endfunction

  // Reset synchronizer timing
  // Checked at every edge of rst_n in functional mode: the output follows at the second rising
  // clock edge, not earlier and not later.
  int reset_sync_checks = 0;

  always @(rst_n) begin
    if (!test_mode) begin
      fork
        check_reset_sync(rst_n);
      join_none
    end
  end

  task automatic check_reset_sync(input logic level);
    logic expected;
    expected = ~level;
    @(posedge clk);
    #0.05;
    if (rst_n !== level) begin
      return;
    end
    if (core_rst_sync === expected) begin
      fail("reset_sync_timing", "synchronizer output changed at the first clock edge");
    end
    @(posedge clk);
    #0.05;
    if (rst_n !== level) begin
      return;
    end
    if (core_rst_sync !== expected) begin
      fail("reset_sync_timing", "synchronizer output did not change at the second clock edge");
    end
    reset_sync_checks++;
  endtask

  // Core busy stays up for 16 cycles after the last count change
  int cycles_since_count = 1000;
  logic busy_out_previous = 1'b0;

  always @(posedge clk) begin
    if (query_delivered === 1'b1) begin
      cycles_since_count <= 0;
    end else begin
      cycles_since_count <= cycles_since_count + 1;
    end
    busy_out_previous <= busy_out;
    if (busy_out_previous === 1'b1 && busy_out === 1'b0 && !rst_cdc && cycles_since_count < 16) begin
      fail("busy_after_last_count", $sformatf("core busy fell %0d cycles after the count changed", cycles_since_count));
    end
  end

  // pready while the APB domain is in reset
  int pready_reset_samples = 0;

  always @(negedge pclk) begin
    if (prst === 1'b1) begin
      pready_reset_samples++;
      if (pready !== 1'b0) begin
        fail("pready_in_reset", "pready is not 0 while the APB domain is in reset");
      end
    end
  end

  // APB master
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] EXTENT = 12'h008;
  localparam logic [11:0] DONE_COUNT = 12'h00C;

  logic [31:0] read_value;
  logic        read_error;

  // Starts the setup phase at once; call right after a rising pclk edge.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] value, output logic error);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    forever begin
      @(negedge pclk);
      if (pready === 1'b1) begin
        break;
      end
      @(posedge pclk);
      #1;
    end
    value = prdata;
    error = pslverr;
    @(posedge pclk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output logic error);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused, error);
  endtask

  // Every STATUS read also checks that ABORTING never reads 1 without BUSY, and that once
  // read as 1 it stays 1 until BUSY falls
  bit aborting_seen = 1'b0;

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value, output logic error);
    apb_access(1'b0, address, 32'd0, value, error);
    if (address[11:2] == STATUS[11:2]) begin
      if (value[1] === 1'b1 && value[0] !== 1'b1) begin
        fail("aborting_without_busy", "STATUS reads ABORTING without BUSY");
      end
      if (aborting_seen && value[0] === 1'b1 && value[1] !== 1'b1 && rst_n && !prst) begin
        fail("aborting_until_idle", "ABORTING fell before BUSY");
      end
      aborting_seen = value[1] === 1'b1;
    end
  endtask

  task automatic pclk_align();
    @(posedge pclk);
    #1;
  endtask

  task automatic expect_write(input string check, input logic [11:0] address, input logic [31:0] data,
                              input logic expected_error);
    logic error;
    apb_write(address, data, error);
    if (error !== expected_error) begin
      fail(check, $sformatf("write 0x%08h to 0x%03h: pslverr %b, expected %b", data, address, error, expected_error));
    end
  endtask

  task automatic expect_read(input string check, input logic [11:0] address, input logic [31:0] expected_value,
                             input logic expected_error);
    logic [31:0] value;
    logic error;
    apb_read(address, value, error);
    if (value !== expected_value || error !== expected_error) begin
      fail(check, $sformatf("read 0x%03h: 0x%08h pslverr %b, expected 0x%08h pslverr %b",
                            address, value, error, expected_value, expected_error));
    end
  endtask

  // Poll STATUS until BUSY is 0
  task automatic wait_idle(input string check, input int limit);
    logic [31:0] value;
    logic error;
    for (int i = 0; i < limit; i++) begin
      apb_read(STATUS, value, error);
      if (value[0] === 1'b0) begin
        return;
      end
    end
    fail(check, "BUSY did not fall");
  endtask

  task automatic core_reset_pulse(input realtime delay, input int cycles);
    #(delay);
    rst_n = 1'b0;
    #(cycles * clk_period + 0.137);
    rst_n = 1'b1;
  endtask

  // Tests
  realtime core_reset_delays[] = '{15.0, 17.7, 19.4, 20.7, 22.1, 24.5, 31.0, 52.0, 269.0};

  task automatic test_reset_values();
    expect_read("reset_values", CTRL, 32'd0, 1'b0);
    expect_read("reset_values", STATUS, 32'd0, 1'b0);
    expect_read("reset_values", EXTENT, 32'h0001_0101, 1'b0);
    expect_read("reset_values", DONE_COUNT, 32'd0, 1'b0);
    pass("reset_values");
  endtask

  task automatic test_pslverr_rules();
    int starts_before;
    starts_before = walk_starts;
    expect_read("pslverr_rules", 12'h010, 32'd0, 1'b1);
    expect_read("pslverr_rules", 12'hFFC, 32'd0, 1'b1);
    expect_write("pslverr_rules", 12'h010, 32'hFFFF_FFFF, 1'b1);
    expect_write("pslverr_rules", STATUS, 32'h0000_0003, 1'b1);
    expect_write("pslverr_rules", DONE_COUNT, 32'h0000_0005, 1'b1);
    expect_write("pslverr_rules", CTRL, 32'h0000_0003, 1'b1);
    expect_write("pslverr_rules", CTRL, 32'h0000_0000, 1'b0);
    // Byte offset bits are ignored
    expect_read("pslverr_rules", 12'h00B, 32'h0001_0101, 1'b0);
    expect_read("pslverr_rules", STATUS, 32'd0, 1'b0);
    repeat (10) pclk_align();
    if (walk_starts != starts_before) begin
      fail("pslverr_rules", "a refused write started a walk");
    end
    pass("pslverr_rules");
  endtask

  task automatic test_extent_rules();
    expect_write("extent_rules", EXTENT, 32'h0000_0102, 1'b1);
    expect_write("extent_rules", EXTENT, 32'h0001_0002, 1'b1);
    expect_write("extent_rules", EXTENT, 32'h0002_0100, 1'b1);
    expect_read("extent_rules", EXTENT, 32'h0001_0101, 1'b0);
    expect_write("extent_rules", EXTENT, 32'hAB05_0703, 1'b0);
    expect_read("extent_rules", EXTENT, 32'h0005_0703, 1'b0);
    expect_write("extent_rules", EXTENT + 12'h002, 32'h00FF_FFFF, 1'b0);
    expect_read("extent_rules", EXTENT, 32'h00FF_FFFF, 1'b0);
    expect_write("extent_rules", EXTENT, 32'h0003_0507, 1'b0);
    pass("extent_rules");
  endtask

  // A walk with the count checked in every read
  task automatic test_walk(input string name, input int check_first_count);
    logic [31:0] value;
    logic error;
    int starts_before;
    int last_count;
    int reads;
    starts_before = walk_starts;
    expect_write(name, CTRL, 32'h0000_0001, 1'b0);
    expect_read("busy_first_read", STATUS, 32'h0000_0001, 1'b0);
    if (check_first_count != 0) begin
      expect_read("count_cleared_at_start", DONE_COUNT, 32'd0, 1'b0);
    end
    expect_write("start_while_busy", CTRL, 32'h0000_0001, 1'b1);
    expect_write("extent_while_busy", EXTENT, 32'h0001_0101, 1'b1);
    expect_read("extent_while_busy", EXTENT, 32'h0003_0507, 1'b0);
    last_count = 0;
    reads = 0;
    forever begin
      apb_read(DONE_COUNT, value, error);
      reads++;
      if (error !== 1'b0 || value[31:24] !== 8'd0) begin
        fail("gray_count", "bad DONE_COUNT response");
      end
      if (int'(value) < last_count || int'(value) > delivered) begin
        fail("gray_count", $sformatf("DONE_COUNT %0d outside [%0d, %0d]", value, last_count, delivered));
      end
      last_count = int'(value);
      if (!walk_busy && walk_starts > starts_before) begin
        break;
      end
      if (reads == 1000) begin
        fail(name, "the walk did not start or did not end");
        break;
      end
    end
    wait_idle(name, 50);
    expect_read("done_count_final", DONE_COUNT, delivered, 1'b0);
    if (walk_starts != starts_before + 1) begin
      fail("start_once", $sformatf("%0d walk starts for one START", walk_starts - starts_before));
    end
    if (captured_extent !== 24'h03_0507) begin
      fail("extent_capture", $sformatf("walker got extent 0x%06h", captured_extent));
    end
    $display("INFO %s: %0d count reads, final count %0d", name, reads, delivered);
    pass(name);
  endtask

  task automatic test_abort();
    logic [31:0] value;
    logic error;
    int aborts_before;
    int starts_before;
    aborts_before = walk_aborts;
    starts_before = walk_starts;
    expect_write("abort_handshake", CTRL, 32'h0000_0001, 1'b0);
    expect_write("abort_handshake", CTRL, 32'h0000_0002, 1'b0);
    expect_read("abort_handshake", STATUS, 32'h0000_0003, 1'b0);
    wait_idle("abort_handshake", 100);
    expect_read("abort_handshake", STATUS, 32'h0000_0000, 1'b0);
    if (walk_aborts != aborts_before + 1 || walk_starts != starts_before + 1) begin
      fail("abort_handshake", $sformatf("%0d starts and %0d aborts, expected 1 and 1",
                                        walk_starts - starts_before, walk_aborts - aborts_before));
    end
    if (remaining > walk_length - 100) begin
      fail("abort_handshake", "walk was not shortened");
    end
    pass("abort_handshake");
  endtask

  task automatic test_abort_idle();
    int aborts_before;
    aborts_before = walk_aborts;
    expect_write("abort_idle", CTRL, 32'h0000_0002, 1'b0);
    expect_read("abort_idle", STATUS, 32'h0000_0000, 1'b0);
    repeat (10) begin
      pclk_align();
      if (abort_req !== 1'b0) begin
        fail("abort_idle", "abort request raised while idle");
      end
    end
    if (walk_aborts != aborts_before) begin
      fail("abort_idle", "abort while idle reached the walker");
    end
    pass("abort_idle");
  endtask

  // Core reset alone, at a given time after the START write began
  task automatic test_core_reset(input realtime delay, input int cycles);
    logic [31:0] value;
    logic error;
    int starts_before;
    int starts_at_release;
    int started_before_reset;
    starts_before = walk_starts;
    fork
      expect_write("core_reset", CTRL, 32'h0000_0001, 1'b0);
      core_reset_pulse(delay, cycles);
    join
    // Reset tree depth
    repeat (6) @(posedge clk);
    #0.1;
    starts_at_release = walk_starts;
    pclk_align();
    wait_idle("core_reset", 200);
    repeat (100) pclk_align();
    expect_read("core_reset", STATUS, 32'h0000_0000, 1'b0);
    expect_read("core_reset", DONE_COUNT, 32'd0, 1'b0);
    if (walk_starts != starts_at_release) begin
      fail("core_reset_no_restart", $sformatf("walk restarted after a core reset %.1f ns into the START write", delay));
    end
    if (walk_starts > starts_before + 1) begin
      fail("core_reset_no_restart", "more than one walk start");
    end
    started_before_reset = starts_at_release - starts_before;
    // A new START works
    starts_before = walk_starts;
    expect_write("core_reset_restart", CTRL, 32'h0000_0001, 1'b0);
    expect_read("core_reset_restart", STATUS, 32'h0000_0001, 1'b0);
    expect_write("core_reset_restart", CTRL, 32'h0000_0002, 1'b0);
    wait_idle("core_reset_restart", 200);
    if (walk_starts != starts_before + 1) begin
      fail("core_reset_restart", "START after a core reset did not start one walk");
    end
    $display("INFO core reset at %.1f ns for %0d cycles: %0d walk started before it", delay, cycles,
             started_before_reset);
    pass($sformatf("core_reset_at_%.1f", delay));
  endtask

  // STATUS and DONE_COUNT while the core is in reset, after a running walk
  task automatic test_status_in_core_reset();
    expect_write("status_in_core_reset", CTRL, 32'h0000_0001, 1'b0);
    repeat (40) pclk_align();
    rst_n = 1'b0;
    repeat (6) pclk_align();
    repeat (5) begin
      expect_read("status_in_core_reset", STATUS, 32'h0000_0000, 1'b0);
      expect_read("status_in_core_reset", DONE_COUNT, 32'h0000_0000, 1'b0);
    end
    rst_n = 1'b1;
    repeat (5) begin
      expect_read("status_in_core_reset", STATUS, 32'h0000_0000, 1'b0);
      expect_read("status_in_core_reset", DONE_COUNT, 32'h0000_0000, 1'b0);
    end
    pass("status_in_core_reset");
  endtask

  // START in the first access after a core reset ends
  task automatic test_start_after_core_reset();
    int starts_before;
    starts_before = walk_starts;
    pclk_align();
    rst_n = 1'b0;
    #200;
    @(posedge pclk);
    #0.5;
    rst_n = 1'b1;
    #0.5;
    expect_write("start_after_core_reset", CTRL, 32'h0000_0001, 1'b0);
    expect_read("start_after_core_reset", STATUS, 32'h0000_0001, 1'b0);
    repeat (20) pclk_align();
    if (walk_starts != starts_before + 1) begin
      fail("start_after_core_reset", "START written right after a core reset did not start a walk");
    end
    expect_write("start_after_core_reset", CTRL, 32'h0000_0002, 1'b0);
    wait_idle("start_after_core_reset", 200);
    pass("start_after_core_reset");
    // START written while the APB side sees the core in reset is held
    starts_before = walk_starts;
    rst_n = 1'b0;
    repeat (6) pclk_align();
    expect_write("start_during_core_reset", CTRL, 32'h0000_0001, 1'b0);
    expect_read("start_during_core_reset", STATUS, 32'h0000_0001, 1'b0);
    repeat (10) pclk_align();
    if (walk_starts != starts_before) begin
      fail("start_during_core_reset", "a walk started while the core was in reset");
    end
    rst_n = 1'b1;
    repeat (20) pclk_align();
    if (walk_starts != starts_before + 1) begin
      fail("start_during_core_reset", "START held over a core reset did not start one walk");
    end
    expect_write("start_during_core_reset", CTRL, 32'h0000_0002, 1'b0);
    wait_idle("start_during_core_reset", 200);
    pass("start_during_core_reset");
  endtask

  // START and ABORT written during a core reset: the abort reaches the walk it follows
  task automatic test_abort_during_core_reset();
    int starts_before;
    int aborts_before;
    starts_before = walk_starts;
    aborts_before = walk_aborts;
    pclk_align();
    rst_n = 1'b0;
    repeat (6) pclk_align();
    expect_write("abort_during_core_reset", CTRL, 32'h0000_0001, 1'b0);
    expect_write("abort_during_core_reset", CTRL, 32'h0000_0002, 1'b0);
    expect_read("abort_during_core_reset", STATUS, 32'h0000_0003, 1'b0);
    repeat (3) pclk_align();
    rst_n = 1'b1;
    wait_idle("abort_during_core_reset", 200);
    if (walk_starts != starts_before + 1 || walk_aborts != aborts_before + 1) begin
      fail("abort_during_core_reset", $sformatf("%0d starts and %0d aborts, expected 1 and 1",
                                                walk_starts - starts_before, walk_aborts - aborts_before));
    end
    pass("abort_during_core_reset");
  endtask

  // APB reset alone in mid-walk
  task automatic test_apb_reset();
    logic [31:0] value;
    logic error;
    int starts_before;
    int aborts_before;
    int count_before;
    starts_before = walk_starts;
    aborts_before = walk_aborts;
    expect_write("apb_reset", CTRL, 32'h0000_0001, 1'b0);
    repeat (20) pclk_align();
    apb_read(DONE_COUNT, value, error);
    count_before = int'(value);
    presetn = 1'b0;
    repeat (5) pclk_align();
    presetn = 1'b1;
    // First access after the reset ends
    @(negedge prst);
    #1;
    expect_read("apb_reset", STATUS, 32'h0000_0001, 1'b0);
    expect_read("apb_reset", EXTENT, 32'h0001_0101, 1'b0);
    apb_read(DONE_COUNT, value, error);
    if (int'(value) < count_before || int'(value) > delivered) begin
      fail("apb_reset", $sformatf("DONE_COUNT %0d after APB reset, before %0d, delivered %0d", value, count_before, delivered));
    end
    expect_write("apb_reset", EXTENT, 32'h0003_0507, 1'b1);
    wait_idle("apb_reset", 200);
    if (walk_starts != starts_before + 1 || walk_aborts != aborts_before) begin
      fail("apb_reset", "an APB reset disturbed the walk");
    end
    if (delivered < walk_length / deliver_interval - 1) begin
      fail("apb_reset", $sformatf("walk did not run to its end: %0d delivered", delivered));
    end
    expect_write("apb_reset", EXTENT, 32'h0003_0507, 1'b0);
    pass("apb_reset");
  endtask

  // APB reset during the start handshake
  task automatic test_apb_reset_in_start(input realtime delay);
    int starts_before;
    starts_before = walk_starts;
    fork
      expect_write("apb_reset_in_start", CTRL, 32'h0000_0001, 1'b0);
      begin
        #(delay);
        presetn = 1'b0;
        #25;
        presetn = 1'b1;
      end
    join
    @(negedge prst);
    #1;
    pclk_align();
    wait_idle("apb_reset_in_start", 200);
    repeat (50) pclk_align();
    if (walk_starts > starts_before + 1) begin
      fail("apb_reset_in_start", "more than one walk start");
    end
    expect_read("apb_reset_in_start", STATUS, 32'h0000_0000, 1'b0);
    expect_write("apb_reset_in_start", EXTENT, 32'h0003_0507, 1'b0);
    $display("INFO APB reset %.1f ns into START: %0d walk", delay, walk_starts - starts_before);
    pass($sformatf("apb_reset_in_start_at_%.1f", delay));
  endtask

  // An access begun while the APB domain is in reset waits for the reset to end
  task automatic test_access_in_apb_reset();
    realtime release_time;
    presetn = 1'b0;
    repeat (4) pclk_align();
    fork
      expect_read("access_in_apb_reset", EXTENT, 32'h0001_0101, 1'b0);
      begin
        repeat (4) pclk_align();
        presetn = 1'b1;
        @(negedge prst);
        release_time = $realtime;
      end
    join
    if ($realtime < release_time + pclk_period) begin
      fail("access_in_apb_reset", "access completed while the APB domain was in reset");
    end
    pass("access_in_apb_reset");
  endtask

  // Scan bypass of the synchronizer
  task automatic test_reset_bypass();
    test_mode = 1'b1;
    #0.3;
    rst_n = 1'b0;
    #0.01;
    if (core_rst_sync !== 1'b1) begin
      fail("reset_bypass", "test_mode does not bypass the synchronizer");
    end
    rst_n = 1'b1;
    #0.01;
    if (core_rst_sync !== 1'b0) begin
      fail("reset_bypass", "test_mode does not bypass the synchronizer");
    end
    test_mode = 1'b0;
    #20;
    pass("reset_bypass");
  endtask

  // Sequence
  initial begin
    #50;
    @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    #7.3;
    presetn = 1'b1;
    @(negedge prst);
    #1;
    pclk_align();
    test_reset_values();
    test_pslverr_rules();
    test_extent_rules();
    test_walk("walk", 0);
    test_walk("walk_again", 1);
    test_abort();
    test_abort_idle();
    foreach (core_reset_delays[i]) begin
      test_core_reset(core_reset_delays[i], (i % 2 == 0) ? 8 : 23);
    end
    test_status_in_core_reset();
    test_start_after_core_reset();
    test_abort_during_core_reset();
    test_apb_reset();
    test_apb_reset_in_start(11.3);
    test_apb_reset_in_start(23.9);
    test_apb_reset_in_start(31.5);
    test_access_in_apb_reset();
    test_reset_bypass();
    if (reset_sync_checks < 10) begin
      fail("reset_sync_timing", $sformatf("only %0d synchronizer edges checked", reset_sync_checks));
    end
    if (pready_reset_samples < 5) begin
      fail("pready_in_reset", "too few samples in reset");
    end
    $display("INFO %0d synchronizer edges checked, %0d pready samples in reset", reset_sync_checks, pready_reset_samples);
    if (errors == 0) begin
      $display("INFRA PASS");
    end else begin
      $display("INFRA FAIL %0d", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $display("INFRA FAIL watchdog");
    $finish;
  end

endmodule
