// Unit bench for the output path: pv_array, out_buffer, normalizer and result_port.
// A sequencer model issues rows on the fixed schedule with the normalizer gating of first
// key cubes, a softmax model serves l, and the PV array and normalizer run on gated clocks
// enabled from their busy outputs. Writes and result beats are checked against the model.
module pv_chain_tb #(
  parameter int ARRAY_WIDTH = 32
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SLICES = 32 / ARRAY_WIDTH;
  localparam int ROW_CYCLES = 32 * SLICES;
  localparam int ISSUE_TO_P = seguidilla_pkg::v_offset(ARRAY_WIDTH) + seguidilla_pkg::RING_LATENCY;
  localparam int MAX_ROWS = 4096;
  localparam int MAX_BEATS = 32768;

  logic clk = 1'b0;

  always #0.4445 clk = ~clk;

  // Stimulus and expected results
  logic [151:0] row_info [MAX_ROWS];
  logic [255:0] v_words [MAX_ROWS*32];
  logic [31:0]  l_values [MAX_ROWS];
  logic [135:0] writes [MAX_ROWS*16];
  logic [127:0] beats [MAX_BEATS];
  logic [31:0]  counts [3];
  int           row_count;
  int           beat_count;
  int           query_count;
  int           ready_mode;
  int           reset_at;
  int           seed;
  int           stall_percent;

  initial begin
    string directory;
    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "CHECK FAIL missing +vectors");
    end
    if (!$value$plusargs("ready_mode=%d", ready_mode)) begin
      ready_mode = 0;
    end
    if (!$value$plusargs("reset_at=%d", reset_at)) begin
      reset_at = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("stall_percent=%d", stall_percent)) begin
      stall_percent = 10;
    end
    $readmemh({directory, "/counts.hex"}, counts);
    row_count = int'(counts[0]);
    beat_count = int'(counts[1]);
    query_count = int'(counts[2]);
    if (row_count == 0 || row_count > MAX_ROWS || beat_count > MAX_BEATS) begin
      $fatal(1, "CHECK FAIL vector counts %0d rows %0d beats", row_count, beat_count);
    end
    $readmemh({directory, "/rows.hex"}, row_info);
    $readmemh({directory, "/v.hex"}, v_words);
    $readmemh({directory, "/l.hex"}, l_values);
    $readmemh({directory, "/writes.hex"}, writes);
    $readmemh({directory, "/beats.hex"}, beats);
    $display("INFO width %0d, %0d rows, %0d beats, %0d queries, ready mode %0d, reset at %0d",
             ARRAY_WIDTH, row_count, beat_count, query_count, ready_mode, reset_at);
  end

  // Reset, port hold and parity
  logic rst = 1'b1;
  logic port_hold = 1'b0;
  logic parity;
  int   cycle = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      parity <= 1'b0;
    end else begin
      parity <= !parity;
    end
  end

  // Device under test
  logic         pv_clk;
  logic         nm_clk;
  logic         p_valid = 1'b0;
  logic [127:0] p_vec;
  logic [7:0]   p_delta;
  logic         p_first;
  logic [3:0]   p_row;
  logic         v_valid = 1'b0;
  logic [255:0] v_data;
  logic [13:0]  v_tag;
  logic         o_rd_valid;
  logic [7:0]   o_rd_addr;
  logic [127:0] rd_data;
  logic         o_wr_valid;
  logic [7:0]   o_wr_addr;
  logic [127:0] o_wr_data;
  logic         row_finished;
  logic         pv_busy;
  logic         walk_start = 1'b0;
  logic [5:0]   rows_read;
  logic [3:0]   l_rd_row;
  logic [31:0]  l_rd_data;
  logic         nm_rd_req;
  logic [7:0]   nm_rd_addr;
  logic         nm_rd_grant;
  logic         beat_credit;
  logic         beat_reserve;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         nm_idle;
  logic         nm_busy;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [127:0] res_data;
  logic         query_delivered;
  logic         port_idle;

  pv_array #(
    .ARRAY_WIDTH (ARRAY_WIDTH)
  ) u_pv_array (
    .clk          (pv_clk),
    .rst          (rst),
    .p_valid      (p_valid),
    .p_vec        (p_vec),
    .p_delta      (p_delta),
    .p_first      (p_first),
    .p_row        (p_row),
    .v_valid      (v_valid),
    .v_data       (v_data),
    .v_tag        (v_tag),
    .o_rd_valid   (o_rd_valid),
    .o_rd_addr    (o_rd_addr),
    .o_rd_data    (rd_data),
    .o_wr_valid   (o_wr_valid),
    .o_wr_addr    (o_wr_addr),
    .o_wr_data    (o_wr_data),
    .row_finished (row_finished),
    .busy         (pv_busy)
  );

  out_buffer u_out_buffer (
    .clk         (clk),
    .rst         (rst),
    .test_enable (1'b0),
    .parity      (parity),
    .pv_rd_valid (o_rd_valid),
    .pv_rd_addr  (o_rd_addr),
    .rd_data     (rd_data),
    .pv_wr_valid (o_wr_valid),
    .pv_wr_addr  (o_wr_addr),
    .pv_wr_data  (o_wr_data),
    .nm_rd_req   (nm_rd_req),
    .nm_rd_addr  (nm_rd_addr),
    .nm_rd_grant (nm_rd_grant)
  );

  normalizer u_normalizer (
    .clk          (nm_clk),
    .rst          (rst),
    .walk_start   (walk_start),
    .row_finished (row_finished),
    .rows_read    (rows_read),
    .l_rd_row     (l_rd_row),
    .l_rd_data    (l_rd_data),
    .nm_rd_req    (nm_rd_req),
    .nm_rd_addr   (nm_rd_addr),
    .nm_rd_grant  (nm_rd_grant),
    .rd_data      (rd_data),
    .beat_credit  (beat_credit),
    .beat_reserve (beat_reserve),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .idle         (nm_idle),
    .busy         (nm_busy)
  );

  result_port u_result_port (
    .clk             (clk),
    .rst             (rst),
    .test_enable     (1'b0),
    .port_hold       (port_hold),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_reserve    (beat_reserve),
    .beat_credit     (beat_credit),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data),
    .query_delivered (query_delivered),
    .idle            (port_idle)
  );

  // Clock gates: enable = registered(busy or input next cycle) or reset
  logic pv_input_next = 1'b0;
  logic walk_start_next = 1'b0;
  logic pv_enable;
  logic nm_enable;

  always_ff @(posedge clk) begin
    pv_enable <= rst || pv_busy || pv_input_next;
    nm_enable <= rst || nm_busy || pv_busy || walk_start_next;
  end

  clock_gate u_pv_gate (
    .clk         (clk),
    .enable      (pv_enable || rst),
    .test_enable (1'b0),
    .gclk        (pv_clk)
  );

  clock_gate u_nm_gate (
    .clk         (clk),
    .enable      (nm_enable || rst),
    .test_enable (1'b0),
    .gclk        (nm_clk)
  );

  // Softmax model: l[row] takes each issued row's value at issue
  logic [31:0] l_table [16];

  assign l_rd_data = l_table[l_rd_row];

  // Sequencer model
  int row_p_edge [MAX_ROWS];
  int next_row;
  int last_issue;
  int first_rows_issued;
  int p_row_index;
  int v_row_index;
  int gating_stalls;
  int walk_begin;
  logic running = 1'b0;

  function automatic logic row_first(input int index);
    return row_info[index][144];
  endfunction

  function automatic logic row_last(input int index);
    return row_info[index][145];
  endfunction

  function automatic logic row_walk_first(input int index);
    return row_info[index][146];
  endfunction

  // Stimulus for the next cycle, registered into the DUT inputs at the next edge
  logic         next_p_valid;
  logic [127:0] next_p_vec;
  logic [7:0]   next_p_delta;
  logic         next_p_first;
  logic [3:0]   next_p_row;
  logic         next_v_valid;
  logic [255:0] next_v_data;
  logic [13:0]  next_v_tag;

  always @(posedge clk) begin
    int word_cycle;
    int edge_next;

    p_valid <= next_p_valid;
    p_vec <= next_p_vec;
    p_delta <= next_p_delta;
    p_first <= next_p_first;
    p_row <= next_p_row;
    v_valid <= next_v_valid;
    v_data <= next_v_data;
    v_tag <= next_v_tag;

    next_p_valid = 1'b0;
    next_v_valid = 1'b0;
    next_p_vec = 'x;
    next_p_delta = 'x;
    next_p_first = 1'bx;
    next_p_row = 'x;
    next_v_data = 'x;
    next_v_tag = 'x;

    if (running) begin
      // Row issue: K word 0 enters the issue register at an edge after which parity reads 1
      if (next_row < row_count && cycle + 1 >= last_issue + ROW_CYCLES && !parity
          && ($urandom_range(99) >= stall_percent)) begin
        logic gate_open;
        gate_open = 1'b1;
        if (row_first(next_row) && !row_walk_first(next_row)) begin
          gate_open = (6'(rows_read - 6'(first_rows_issued)) != 6'd0);
        end
        if (gate_open) begin
          row_p_edge[next_row] = cycle + 1 + ISSUE_TO_P;
          l_table[row_info[next_row][131:128]] <= l_values[next_row];
          if (row_first(next_row) && !row_walk_first(next_row)) begin
            first_rows_issued++;
          end
          last_issue = cycle + 1;
          next_row++;
        end else begin
          gating_stalls++;
        end
      end

      // P vector, presented in the cycle before its capture edge
      edge_next = cycle + 2;
      if (p_row_index < next_row && row_p_edge[p_row_index] - 1 == edge_next) begin
        next_p_valid = 1'b1;
        next_p_vec = row_info[p_row_index][127:0];
        next_p_delta = row_info[p_row_index][143:136];
        next_p_first = row_first(p_row_index);
        next_p_row = row_info[p_row_index][131:128];
        p_row_index++;
      end

      // V words, word 0 at the same edge as the P vector
      if (v_row_index < next_row && edge_next >= row_p_edge[v_row_index] - 1 + ROW_CYCLES) begin
        v_row_index++;
      end
      if (v_row_index < next_row && edge_next >= row_p_edge[v_row_index] - 1) begin
        word_cycle = edge_next - (row_p_edge[v_row_index] - 1);
        next_v_valid = 1'b1;
        next_v_data = v_words[32 * v_row_index + word_cycle / SLICES];
        next_v_tag = {row_first(v_row_index), row_last(v_row_index), row_info[v_row_index][131:128],
                      5'(word_cycle / SLICES), 1'(word_cycle % SLICES), 2'b00};
      end
    end

    pv_input_next <= next_p_valid || next_v_valid;
  end

  // Result consumer
  always @(posedge clk) begin
    if (ready_mode == 0) begin
      res_ready <= 1'b1;
    end else if ($urandom_range(999) < 3) begin
      res_ready <= 1'b0;
      repeat ($urandom_range(1500, 100)) @(posedge clk);
      res_ready <= 1'b1;
    end else begin
      res_ready <= ($urandom_range(99) < 70);
    end
  end

  // Checks
  int errors = 0;
  int write_index;
  int beat_index;
  int delivered;
  int last_row_read_cycle;
  int row_read_gap_max;
  logic         held_valid = 1'b0;
  logic [127:0] held_data;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("CHECK FAIL %s (cycle %0d)", message, cycle);
    end
  endtask

  always @(posedge clk) begin
    if (!rst && running) begin
      // Macro access parity: reads in even cycles, writes in odd cycles
      if (u_out_buffer.sram_ce && !u_out_buffer.sram_we && parity) begin
        fail("obuf_read_parity: read presented in an odd cycle");
      end
      if (u_out_buffer.sram_ce && u_out_buffer.sram_we && !parity) begin
        fail("obuf_write_parity: write presented in an even cycle");
      end
      if (o_rd_valid && o_wr_valid) begin
        fail("pv_access_collision: read and write requested in one cycle");
      end

      // PV writes in order
      if (o_wr_valid) begin
        if (write_index >= row_count * 16) begin
          fail("pv_write_extra");
        end else if ({o_wr_addr, o_wr_data} !== writes[write_index]) begin
          fail($sformatf("pv_write %0d: got %02x %032x expected %034x", write_index, o_wr_addr, o_wr_data,
                         writes[write_index]));
        end
        write_index++;
      end

      // Result port: stable until accepted, beats in order
      // query_delivered is registered: it follows the 128th transfer by one edge
      if (query_delivered) begin
        delivered++;
        if (delivered * 128 != beat_index) begin
          fail($sformatf("query_delivered after %0d beats", beat_index));
        end
      end
      if (held_valid && (!res_valid || res_data !== held_data)) begin
        fail("res_stable: res_valid or res_data changed before the transfer");
      end
      if (res_valid && res_ready) begin
        if (beat_index >= beat_count) begin
          fail("beat_extra");
        end else if (res_data !== beats[beat_index]) begin
          fail($sformatf("beat %0d: got %032x expected %032x", beat_index, res_data, beats[beat_index]));
        end
        beat_index++;
      end
      held_valid <= res_valid && !res_ready && !port_hold;
      held_data <= res_data;
    end
  end

  // Write latency: P capture to the macro sampling the write of word i of the row
  localparam int WRITE_LATENCY = seguidilla_pkg::pv_to_obuf_write(ARRAY_WIDTH);
  int macro_writes;

  always @(posedge clk) begin
    if (!rst && running && u_out_buffer.u_sram.ce_fall && u_out_buffer.u_sram.we_fall) begin
      int row_index;
      int expected_edge;
      row_index = macro_writes / 16;
      expected_edge = row_p_edge[row_index] + WRITE_LATENCY + 2 * SLICES * (macro_writes % 16);
      if (cycle + 1 != expected_edge) begin
        fail($sformatf("write_latency: write %0d sampled at edge %0d, expected %0d", macro_writes, cycle + 1,
                       expected_edge));
      end
      macro_writes++;
    end
  end

  // Normalizer rate: largest gap between rows read while the PV array left the buffer alone
  logic [5:0] rows_read_seen;
  logic       pv_access_seen;

  always @(posedge clk) begin
    if (rst || !running) begin
      rows_read_seen <= 6'd0;
      pv_access_seen <= 1'b1;
      last_row_read_cycle = cycle;
    end else if (rows_read != rows_read_seen) begin
      rows_read_seen <= rows_read;
      pv_access_seen <= o_rd_valid || o_wr_valid;
      if (!pv_access_seen && cycle - last_row_read_cycle > row_read_gap_max) begin
        row_read_gap_max = cycle - last_row_read_cycle;
      end
      last_row_read_cycle = cycle;
    end else if (o_rd_valid || o_wr_valid) begin
      pv_access_seen <= 1'b1;
    end
  end

  // Run
  task automatic start_walk();
    next_row = 0;
    last_issue = -1000;
    first_rows_issued = 0;
    p_row_index = 0;
    v_row_index = 0;
    gating_stalls = 0;
    write_index = 0;
    macro_writes = 0;
    beat_index = 0;
    delivered = 0;
    row_read_gap_max = 0;
    @(posedge clk);
    walk_start_next <= 1'b1;
    @(posedge clk);
    walk_start_next <= 1'b0;
    walk_start <= 1'b1;
    @(posedge clk);
    walk_start <= 1'b0;
    running <= 1'b1;
    walk_begin = cycle;
  endtask

  initial begin
    int timeout;
    void'($urandom(seed));
    for (int row = 0; row < 16; row++) begin
      l_table[row] = 32'h3f80_0000;
    end
    repeat (10) @(posedge clk);
    rst <= 1'b0;
    repeat (5) @(posedge clk);
    start_walk();

    // Core reset in mid-walk: ports closed first, then the whole path, then a new walk
    if (reset_at > 0) begin
      repeat (reset_at) @(posedge clk);
      port_hold <= 1'b1;
      @(posedge clk);
      rst <= 1'b1;
      running <= 1'b0;
      repeat (8) @(posedge clk);
      rst <= 1'b0;
      @(posedge clk);
      port_hold <= 1'b0;
      if (res_valid || !port_idle || !nm_idle || pv_busy) begin
        fail("reset_clears: state left after the core reset");
      end
      held_valid <= 1'b0;
      repeat (3) @(posedge clk);
      $display("INFO core reset at cycle %0d, walk restarted", cycle);
      start_walk();
    end

    timeout = 400 * row_count * ROW_CYCLES / 32 + 200000;
    while (beat_index < beat_count && timeout > 0) begin
      @(posedge clk);
      timeout--;
    end
    if (timeout == 0) begin
      fail($sformatf("timeout: %0d of %0d beats, %0d of %0d writes", beat_index, beat_count, write_index,
                     row_count * 16));
    end
    repeat (50) @(posedge clk);
    if (write_index != row_count * 16) begin
      fail($sformatf("pv_write_count %0d of %0d", write_index, row_count * 16));
    end
    if (delivered != query_count) begin
      fail($sformatf("query_delivered %0d of %0d", delivered, query_count));
    end
    if (rows_read != 6'(beat_count / 8)) begin
      fail($sformatf("rows_read %0d, expected %0d", rows_read, (beat_count / 8) % 64));
    end
    if (pv_busy || !nm_idle || nm_busy || !port_idle || res_valid) begin
      fail($sformatf("idle_at_end: pv busy %0d normalizer idle %0d port idle %0d", pv_busy, nm_idle, port_idle));
    end
    $display("FIGURE walk_cycles %0d", cycle - walk_begin);
    $display("FIGURE gating_stalls %0d", gating_stalls);
    if (ready_mode == 0) begin
      $display("FIGURE normalizer_row_cycles %0d", row_read_gap_max);
      if ((ARRAY_WIDTH == 32 && row_read_gap_max == 0) || row_read_gap_max > 32) begin
        fail($sformatf("normalizer_rate: %0d cycles per row with the buffer free", row_read_gap_max));
      end
    end
    if (errors == 0) begin
      $display("CHAIN PASS width %0d", ARRAY_WIDTH);
    end else begin
      $display("CHAIN FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
