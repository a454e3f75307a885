// Unit bench of the control side: walker, sequencer, fill unit, K and V rings
// and query buffer, with a NoC model answering requests from generated data
// and a stand-in for the normalizer's row read-out.
`timescale 1ns / 1ps

// Macro contents: inside the macro model behind a project wrapper, or in the stand-in
`ifdef MACRO_MODELS
`define MACRO_MEMORY u_macro.memory
`else
`define MACRO_MEMORY memory
`endif

module control_tb;
  import seguidilla_pkg::*;

  parameter int ARRAY_WIDTH = 32;

  localparam int SLICES = slices(ARRAY_WIDTH);
  localparam int ROW_READS = CUBE_WORDS * SLICES;
  localparam int V_START = v_offset(ARRAY_WIDTH);
  localparam int MAX_WALKS = 3;

  // Clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic port_hold = 1'b1;
  always #1 clk = !clk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Settings
  int seed = 1;
  int request_stall = 0;       // percent of cycles with req_ready low
  int fill_gap = 0;            // percent of cycles without a fill word offered
  int fill_latency = 8;        // largest extra latency of an answer
  int norm_delay = 12;         // cycles from a row's last V read to its read-out
  int norm_interval = 1;       // cycles between two row read-outs
  int walk_count = 0;
  string walk_folder [MAX_WALKS];
  longint abort_after [MAX_WALKS];
  longint max_cycles = 5000000;
  int errors = 0;
  bit verbose = 1'b0;

  // Walker clock gate as in the top: enable registered, latch while clk is low
  logic walker_enable;
  logic walker_enable_latched;
  logic walker_clk;
  logic start_coming = 1'b0;

  // Walk control
  logic        walk_start = 1'b0;
  logic [23:0] walk_extent = 24'h010101;
  logic        walk_abort = 1'b0;
  logic        walk_busy;
  logic        walk_aborting;
  logic        walker_busy;

  // Walker and sequencer
  logic        kc_valid;
  logic        kc_ready;
  logic [4:0]  kc_slot;
  logic        kc_first;
  logic        kc_last;
  logic        kc_qhalf;
  logic        kc_walk_first;
  logic [31:0] slot_ready;
  logic [1:0]  qhalf_ready;
  logic        aborting;
  logic        cube_done;
  logic [4:0]  cube_done_slot;
  logic        qhalf_done;
  logic        qhalf_done_half;
  logic        seq_idle;
  logic        parity;
  logic [5:0]  norm_rows_read = '0;
  logic        norm_idle;

  // Walker and fill unit
  logic        rq_valid;
  logic        rq_ready;
  logic [31:0] rq_word;
  logic [4:0]  rq_slot;
  logic        rq_qhalf;
  logic        fill_done;
  logic [1:0]  fill_done_kind;
  logic [4:0]  fill_done_slot;
  logic        fill_done_qhalf;
  logic        fill_idle;

  // Ports
  logic         req_valid;
  logic         req_ready = 1'b0;
  logic [31:0]  req_data;
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [255:0] fill_data = '0;

  // Ring and buffer ports
  logic         k_rd_valid;
  logic [4:0]   k_rd_slot;
  logic [4:0]   k_rd_word;
  logic [13:0]  k_rd_tag;
  logic         v_rd_valid;
  logic [4:0]   v_rd_slot;
  logic [4:0]   v_rd_word;
  logic [13:0]  v_rd_tag;
  logic         q_rd_valid;
  logic [5:0]   q_rd_addr;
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

  always @(posedge clk) walker_enable <= rst || walker_busy || start_coming;
  always_latch if (!clk) walker_enable_latched = walker_enable;
  assign walker_clk = clk && walker_enable_latched;

  // Units
  walker u_walker (
    .clk             (walker_clk),
    .rst             (rst),
    .walk_start      (walk_start),
    .walk_extent     (walk_extent),
    .walk_abort      (walk_abort),
    .walk_busy       (walk_busy),
    .walk_aborting   (walk_aborting),
    .busy            (walker_busy),
    .kc_valid        (kc_valid),
    .kc_ready        (kc_ready),
    .kc_slot         (kc_slot),
    .kc_first        (kc_first),
    .kc_last         (kc_last),
    .kc_qhalf        (kc_qhalf),
    .kc_walk_first   (kc_walk_first),
    .slot_ready      (slot_ready),
    .qhalf_ready     (qhalf_ready),
    .aborting        (aborting),
    .cube_done       (cube_done),
    .cube_done_slot  (cube_done_slot),
    .qhalf_done      (qhalf_done),
    .qhalf_done_half (qhalf_done_half),
    .seq_idle        (seq_idle),
    .rq_valid        (rq_valid),
    .rq_ready        (rq_ready),
    .rq_word         (rq_word),
    .rq_slot         (rq_slot),
    .rq_qhalf        (rq_qhalf),
    .fill_done       (fill_done),
    .fill_done_kind  (fill_done_kind),
    .fill_done_slot  (fill_done_slot),
    .fill_done_qhalf (fill_done_qhalf),
    .fill_idle       (fill_idle),
    .norm_idle       (norm_idle)
  );

  sequencer #(
    .ARRAY_WIDTH (ARRAY_WIDTH)
  ) u_sequencer (
    .clk             (clk),
    .rst             (rst),
    .parity          (parity),
    .kc_valid        (kc_valid),
    .kc_ready        (kc_ready),
    .kc_slot         (kc_slot),
    .kc_first        (kc_first),
    .kc_last         (kc_last),
    .kc_qhalf        (kc_qhalf),
    .kc_walk_first   (kc_walk_first),
    .slot_ready      (slot_ready),
    .qhalf_ready     (qhalf_ready),
    .aborting        (aborting),
    .cube_done       (cube_done),
    .cube_done_slot  (cube_done_slot),
    .qhalf_done      (qhalf_done),
    .qhalf_done_half (qhalf_done_half),
    .idle            (seq_idle),
    .norm_rows_read  (norm_rows_read),
    .walk_start      (walk_start),
    .k_rd_valid      (k_rd_valid),
    .k_rd_slot       (k_rd_slot),
    .k_rd_word       (k_rd_word),
    .k_rd_tag        (k_rd_tag),
    .v_rd_valid      (v_rd_valid),
    .v_rd_slot       (v_rd_slot),
    .v_rd_word       (v_rd_word),
    .v_rd_tag        (v_rd_tag),
    .q_rd_valid      (q_rd_valid),
    .q_rd_addr       (q_rd_addr)
  );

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
    .rd_tag        (k_rd_tag),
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
    .rd_valid      (v_rd_valid),
    .rd_slot       (v_rd_slot),
    .rd_word       (v_rd_word),
    .rd_tag        (v_rd_tag),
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

  // Generated cube data: word of a cube of a kind
  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] hash;
    hash = value ^ 32'h9e3779b9;
    hash = hash ^ (hash >> 16);
    hash = hash * 32'h7feb352d;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h846ca68b;
    hash = hash ^ (hash >> 16);
    return hash;
  endfunction

  function automatic logic [255:0] cube_word(input logic [1:0] kind, input logic [23:0] cube, input logic [4:0] word);
    logic [255:0] value;
    for (int part = 0; part < 8; part++) begin
      value[32 * part +: 32] = mix({kind, word, cube[23:16], cube[15:8], cube[7:0]} ^ (32'(part) << 28));
    end
    return value;
  endfunction

  // Expected walk
  logic [31:0] expected_requests [$];
  logic [63:0] expected_descriptors [$];

  task automatic load_walk(input string folder, output logic [23:0] extent);
    int handle;
    logic [63:0] value;
    expected_requests.delete();
    expected_descriptors.delete();
    handle = $fopen({folder, "/extent.hex"}, "r");
    if (handle == 0) $fatal(1, "cannot open %s/extent.hex", folder);
    void'($fscanf(handle, "%h", value));
    extent = value[23:0];
    $fclose(handle);
    handle = $fopen({folder, "/requests.hex"}, "r");
    if (handle == 0) $fatal(1, "cannot open %s/requests.hex", folder);
    while ($fscanf(handle, "%h", value) == 1) expected_requests.push_back(value[31:0]);
    $fclose(handle);
    handle = $fopen({folder, "/descriptors.hex"}, "r");
    if (handle == 0) $fatal(1, "cannot open %s/descriptors.hex", folder);
    while ($fscanf(handle, "%h", value) == 1) expected_descriptors.push_back(value);
    $fclose(handle);
  endtask

  // Walk state seen by the bench
  bit     in_walk = 1'b0;
  bit     abort_seen = 1'b0;
  int     request_count = 0;
  int     descriptor_count = 0;
  int     cube_count = 0;
  int     row_count = 0;
  int     rows_after_abort = 0;
  longint walk_start_cycle = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // NoC model: requests
  typedef struct {
    logic [31:0] word;
    longint      ready_cycle;
  } answer_t;
  answer_t answers [$];
  int answer_word = 0;

  always @(posedge clk) begin
    if (req_valid && req_ready) begin
      answer_t answer;
      if (!in_walk) begin
        fail("request outside a walk");
      end else if (request_count >= expected_requests.size()) begin
        fail($sformatf("extra request %08x", req_data));
      end else if (req_data != expected_requests[request_count]) begin
        fail($sformatf("request %0d is %08x, expected %08x", request_count, req_data, expected_requests[request_count]));
      end
      request_count <= request_count + 1;
      answer.word = req_data;
      answer.ready_cycle = cycle + 2 + longint'($urandom_range(fill_latency));
      answers.push_back(answer);
    end
    req_ready <= ($urandom_range(99) >= request_stall);
  end

  // Request port rule: valid held with stable data until taken
  logic        request_held = 1'b0;
  logic [31:0] request_held_data;
  always @(posedge clk) begin
    if (request_held && (!req_valid || req_data != request_held_data)) begin
      fail("req_valid withdrawn or req_data changed before the transfer");
    end
    request_held <= req_valid && !req_ready;
    request_held_data <= req_data;
  end

  // NoC model: fills, 32 words per request in order
  always @(posedge clk) begin
    logic offer;
    if (fill_valid && fill_ready) begin
      if (answer_word == 31) begin
        void'(answers.pop_front());
        answer_word = 0;
      end else begin
        answer_word = answer_word + 1;
      end
    end
    if (!(fill_valid && !fill_ready)) begin
      offer = (answers.size() != 0) && (cycle >= answers[0].ready_cycle) && ($urandom_range(99) >= fill_gap);
      fill_valid <= offer;
      if (offer) begin
        fill_data <= cube_word(answers[0].word[25:24], answers[0].word[23:0], 5'(answer_word));
      end
    end
  end

  // Event trace
  always @(posedge clk) begin
    if (verbose) begin
      if (req_valid && req_ready) $display("%0d request %08x", cycle, req_data);
      if (kc_valid && kc_ready) $display("%0d descriptor slot %0d first %b last %b half %b", cycle, kc_slot, kc_first, kc_last, kc_qhalf);
      if (fill_done) $display("%0d fill_done kind %0d slot %0d half %b", cycle, fill_done_kind, fill_done_slot, fill_done_qhalf);
      if (cube_done) $display("%0d cube_done slot %0d", cycle, cube_done_slot);
      if (qhalf_done) $display("%0d qhalf_done half %b", cycle, qhalf_done_half);
      if (k_rd_valid && k_rd_word == 0 && k_rd_tag[2] == 1'b0) $display("%0d row %0d slot %0d rows_read %0d", cycle, k_rd_tag[11:8], k_rd_slot, norm_rows_read);
    end
  end

  // Descriptors handed to the sequencer
  typedef struct {
    logic [4:0]  slot;
    logic [23:0] cube;
    logic [23:0] query;
    logic        first;
    logic        last;
    logic        half;
    logic        walk_first;
    longint      taken_cycle;
  } descriptor_t;
  descriptor_t taken [$];
  logic [23:0] slot_cube [32];
  logic [23:0] half_query [2];

  always @(posedge clk) begin
    if (kc_valid && kc_ready && !aborting) begin
      descriptor_t descriptor;
      logic [63:0] expected;
      if (descriptor_count >= expected_descriptors.size()) begin
        fail("extra descriptor");
      end else begin
        expected = expected_descriptors[descriptor_count];
        if (kc_first != expected[48] || kc_last != expected[49] || kc_qhalf != expected[50] || kc_walk_first != expected[51]) begin
          fail($sformatf("descriptor %0d flags %b%b%b%b, expected %b%b%b%b", descriptor_count,
                         kc_walk_first, kc_qhalf, kc_last, kc_first, expected[51], expected[50], expected[49], expected[48]));
        end
        descriptor.slot = kc_slot;
        descriptor.cube = expected[23:0];
        descriptor.query = expected[47:24];
        descriptor.first = kc_first;
        descriptor.last = kc_last;
        descriptor.half = kc_qhalf;
        descriptor.walk_first = kc_walk_first;
        descriptor.taken_cycle = cycle;
        taken.push_back(descriptor);
        slot_cube[kc_slot] <= expected[23:0];
        if (kc_first) half_query[kc_qhalf] <= expected[47:24];
      end
      descriptor_count <= descriptor_count + 1;
    end
  end

  // Normalizer stand-in: a row of a last key cube is read out norm_delay
  // cycles after its last V read, one row per norm_interval cycles
  longint finished_rows [$];
  longint last_read_out = 0;
  int     first_rows_issued = 0;
  assign norm_idle = finished_rows.size() == 0;

  always @(posedge clk) begin
    if (walk_start) begin
      norm_rows_read <= '0;
    end else if (finished_rows.size() != 0 && cycle >= finished_rows[0] + norm_delay && cycle >= last_read_out + norm_interval) begin
      void'(finished_rows.pop_front());
      norm_rows_read <= norm_rows_read + 6'd1;
      last_read_out <= cycle;
    end
    if (v_rd_valid && v_rd_tag[12] && v_rd_word == 5'd31 && v_rd_tag[2] == 1'(SLICES - 1)) begin
      finished_rows.push_back(cycle);
    end
  end

  // Sequencer model: row starts, K/Q/V read sequences, parity, V offset
  typedef struct {
    logic [4:0]  slot;
    logic [3:0]  row;
    logic        first;
    logic        last;
    longint      start_cycle;
  } row_t;
  row_t        v_rows [$];
  descriptor_t current;
  bit          current_active = 1'b0;
  int          current_row = 0;
  int          k_count = -1;
  int          v_count = -1;
  row_t        v_row;
  longint      query_start [$];

  // Expected reads travelling through the ring pipelines
  typedef struct {
    logic [255:0] data;
    logic [13:0]  tag;
    longint       issue_cycle;
  } read_t;
  read_t k_reads [$];
  read_t v_reads [$];
  read_t q_reads [$];

  // Issue slots: a row that could have started in a cycle must show its
  // word 0 in the next cycle. The sequencer sees slot_ready and the
  // normalizer count through one register each.
  bit          expect_start = 1'b0;
  bit          ready_before = 1'b0;
  logic [5:0]  rows_read_before = '0;

  always @(posedge clk) begin
    bit k_free;
    bit new_row;
    bit could_start;
    bit gate_open;
    bit gated;
    new_row = 1'b0;

    if (k_rd_valid) begin
      if (k_count == -1 || k_count == ROW_READS - 1) begin
        new_row = 1'b1;
        if (k_rd_word != 0 || k_rd_tag[2] != 1'b0) fail("row does not start with word 0");
        if (!parity) fail("K word 0 issued while parity is 0");
        if (current_active && current_row < 16) begin
          if (k_rd_slot != current.slot || k_rd_tag[11:8] != 4'(current_row)) begin
            fail($sformatf("row %0d of slot %0d issued, expected row %0d of slot %0d", k_rd_tag[11:8], k_rd_slot, current_row, current.slot));
          end
          if (abort_seen && !current.last) fail("row issued after abort in a cube that is not last");
          current_row = current_row + 1;
        end else begin
          if (taken.size() == 0) begin
            fail("cube started without a descriptor");
          end else begin
            current = taken.pop_front();
            current_active = 1'b1;
            current_row = 1;
            cube_count++;
            if (abort_seen) fail("cube started after abort");
            if (k_rd_slot != current.slot || k_rd_tag[11:8] != 4'd0) fail("new cube does not start at row 0 of its slot");
            if (current.first) query_start.push_back(cycle);
          end
        end
        if (k_rd_tag[13] != current.first || k_rd_tag[12] != current.last) fail("K tag first/last differs from the descriptor");
        if (current.first && !current.walk_first) first_rows_issued++;
        v_row.slot = k_rd_slot;
        v_row.row = k_rd_tag[11:8];
        v_row.first = k_rd_tag[13];
        v_row.last = k_rd_tag[12];
        v_row.start_cycle = cycle;
        v_rows.push_back(v_row);
        row_count++;
        if (abort_seen) rows_after_abort++;
        k_count = 0;
      end else begin
        k_count = k_count + 1;
        if (k_rd_slot != current.slot || k_rd_tag[11:8] != 4'(current_row - 1)) fail("K read left its row");
      end
      if (k_rd_word != 5'(k_count / SLICES) || k_rd_tag[2] != 1'(k_count % SLICES)) begin
        fail($sformatf("K read %0d of the row is word %0d slice %0d", k_count, k_rd_word, k_rd_tag[2]));
      end
      if (k_rd_tag[1] != (k_count == 0 || k_count == SLICES)) fail("q_load tag wrong");
      if (k_rd_tag[0] != 1'b0) fail("K tag spare bit set");
      if (q_rd_valid != k_rd_tag[1]) fail("query-buffer read not aligned with q_load");
      if (q_rd_valid && q_rd_addr != {current.half, k_rd_tag[11:8], k_rd_word[0]}) fail("query-buffer address wrong");
      if (!slot_ready[k_rd_slot]) fail("K read of a slot that is not ready");
      k_reads.push_back('{cube_word(2'd1, slot_cube[k_rd_slot], k_rd_word), k_rd_tag, cycle});
      if (q_rd_valid) q_reads.push_back('{cube_word(2'd0, half_query[q_rd_addr[5]], q_rd_addr[4:0]), 14'd0, cycle});
      if (qhalf_done != (q_rd_valid && q_rd_addr[0] && current.last && k_rd_tag[11:8] == 4'd15)) fail("qhalf_done wrong");
      if (qhalf_done && qhalf_done_half != current.half) fail("qhalf_done_half wrong");
    end else begin
      if (k_count != -1 && k_count != ROW_READS - 1) fail("K reads of a row interrupted");
      k_count = -1;
      if (q_rd_valid) fail("query-buffer read without K read");
      if (qhalf_done) fail("qhalf_done without Q read");
    end

    if (expect_start && !new_row) fail("issue slot missed: a row could have started");

    // Could a row start in this cycle?
    k_free = !k_rd_valid || (k_count == ROW_READS - 1);
    gate_open = rows_read_before != 6'(first_rows_issued);
    could_start = 1'b0;
    if (in_walk && !aborting && !parity && k_free) begin
      if (current_active && current_row < 16) begin
        gated = current.first && !current.walk_first && !gate_open;
        could_start = !gated;
      end else if (taken.size() != 0 && cycle >= taken[0].taken_cycle + 2) begin
        gated = taken[0].first && !taken[0].walk_first && !gate_open;
        could_start = ready_before && !gated;
      end
    end
    expect_start = could_start;
    ready_before = (taken.size() != 0) && slot_ready[taken[0].slot] && qhalf_ready[taken[0].half];
    rows_read_before = norm_rows_read;
  end

  // V sequence: V_START after the row's K word 0, no gaps within a row
  always @(posedge clk) begin
    if (v_rd_valid) begin
      if (v_count == -1 || v_count == ROW_READS - 1) begin
        row_t row;
        if (v_rows.size() == 0) begin
          fail("V row without K row");
        end else begin
          row = v_rows.pop_front();
          if (cycle != row.start_cycle + V_START) fail($sformatf("V row starts %0d cycles after K, expected %0d", cycle - row.start_cycle, V_START));
          if (v_rd_slot != row.slot || v_rd_tag[11:8] != row.row || v_rd_tag[13] != row.first || v_rd_tag[12] != row.last) fail("V row differs from K row");
        end
        v_count = 0;
      end else begin
        v_count = v_count + 1;
      end
      if (v_rd_word != 5'(v_count / SLICES) || v_rd_tag[2] != 1'(v_count % SLICES) || v_rd_tag[1:0] != 2'b00) fail("V read sequence wrong");
      if (!slot_ready[v_rd_slot]) fail("V read of a slot that is not ready");
      v_reads.push_back('{cube_word(2'd2, slot_cube[v_rd_slot], v_rd_word), v_rd_tag, cycle});
      if (cube_done != (v_count == ROW_READS - 1 && v_rd_tag[11:8] == 4'd15)) fail("cube_done wrong");
      if (cube_done && cube_done_slot != v_rd_slot) fail("cube_done_slot wrong");
    end else begin
      if (v_count != -1 && v_count != ROW_READS - 1) fail("V reads of a row interrupted");
      v_count = -1;
      if (cube_done) fail("cube_done without V read");
    end
  end

  // Read data three cycles after issue
  always @(posedge clk) begin
    read_t read;
    if (k_data_valid) begin
      if (k_reads.size() == 0) begin
        fail("K data without read");
      end else begin
        read = k_reads.pop_front();
        if (cycle != read.issue_cycle + 3) fail("K data latency wrong");
        if (k_data != read.data) fail($sformatf("K data wrong for tag %h", read.tag));
        if (k_data_tag != read.tag) fail("K data tag wrong");
      end
    end
    if (v_data_valid) begin
      if (v_reads.size() == 0) begin
        fail("V data without read");
      end else begin
        read = v_reads.pop_front();
        if (cycle != read.issue_cycle + 3) fail("V data latency wrong");
        if (v_data != read.data) fail($sformatf("V data wrong for tag %h", read.tag));
        if (v_data_tag != read.tag) fail("V data tag wrong");
      end
    end
    if (q_data_valid) begin
      if (q_reads.size() == 0) begin
        fail("Q data without read");
      end else begin
        read = q_reads.pop_front();
        if (cycle != read.issue_cycle + 3) fail("Q data latency wrong");
        if (q_data != read.data) fail("Q data wrong");
      end
    end
  end

  // rd_pending: a read issued in one of the last three cycles
  logic [2:0] k_issue_history = '0;
  always @(posedge clk) begin
    if (k_pending != (|k_issue_history)) fail("K rd_pending wrong");
    k_issue_history <= {k_issue_history[1:0], k_rd_valid};
  end

  // Every fill_done finds the whole cube in its macro
  logic [23:0] key_request [32];
  logic [23:0] value_request [32];
  logic [23:0] query_request [2];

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

  always @(posedge clk) begin
    if (rq_valid && rq_ready) begin
      case (rq_word[25:24])
        2'd0: query_request[rq_qhalf] <= rq_word[23:0];
        2'd1: key_request[rq_slot] <= rq_word[23:0];
        default: value_request[rq_slot] <= rq_word[23:0];
      endcase
    end
  end

  // Sampled half a cycle after the edge that set fill_done, when a macro write
  // at that edge has landed
  always @(negedge clk) begin
    if (fill_done && !aborting) begin
      for (int word = 0; word < 32; word++) begin
        case (fill_done_kind)
          2'd0: if (u_query_buffer.u_sram.`MACRO_MEMORY[{fill_done_qhalf, 5'(word)}] != cube_word(2'd0, query_request[fill_done_qhalf], 5'(word))) fail("fill_done before the Q cube is in the buffer");
          2'd1: if (ring_word(1'b0, fill_done_slot, 5'(word)) != cube_word(2'd1, key_request[fill_done_slot], 5'(word))) fail("fill_done before the K cube is in the ring");
          default: if (ring_word(1'b1, fill_done_slot, 5'(word)) != cube_word(2'd2, value_request[fill_done_slot], 5'(word))) fail("fill_done before the V cube is in the ring");
        endcase
      end
    end
  end

  // Fill ready rule and bank conflicts
  int k_write_waits = 0;
  int v_write_waits = 0;
  int q_write_waits = 0;
  int fill_stalls = 0;
  always @(posedge clk) begin
    if (u_k_ring.write_valid && !u_k_ring.write_commit) k_write_waits++;
    if (u_v_ring.write_valid && !u_v_ring.write_commit) v_write_waits++;
    if (u_query_buffer.write_valid && !u_query_buffer.write_commit) q_write_waits++;
    if (fill_valid && !fill_ready && in_walk) fill_stalls++;
  end

  // Walks
  task automatic run_walk(input int index);
    logic [23:0] extent;
    longint      deadline;
    longint      previous;
    longint      longest;
    load_walk(walk_folder[index], extent);
    request_count = 0;
    descriptor_count = 0;
    cube_count = 0;
    row_count = 0;
    rows_after_abort = 0;
    first_rows_issued = 0;
    abort_seen = 1'b0;
    current_active = 1'b0;
    query_start.delete();
    taken.delete();
    v_rows.delete();

    // Start: open the walker's clock gate one cycle ahead
    @(posedge clk);
    start_coming <= 1'b1;
    @(posedge clk);
    walk_start <= 1'b1;
    walk_extent <= extent;
    in_walk = 1'b1;
    walk_start_cycle = cycle;
    @(posedge clk);
    walk_start <= 1'b0;
    start_coming <= 1'b0;
    @(posedge clk);
    if (!walk_busy) fail("walk_busy did not rise");

    deadline = cycle + max_cycles;
    while (walk_busy && cycle < deadline) begin
      @(posedge clk);
      if (abort_after[index] != 0 && cycle == walk_start_cycle + abort_after[index]) begin
        walk_abort <= 1'b1;
        abort_seen = 1'b1;
        @(posedge clk);
        walk_abort <= 1'b0;
        if (!walk_aborting) fail("walk_aborting did not rise");
      end
    end
    if (walk_busy) begin
      fail("walk did not end");
      $display("  requests %0d/%0d descriptors %0d/%0d", request_count, expected_requests.size(), descriptor_count, expected_descriptors.size());
      return;
    end
    in_walk = 1'b0;

    // End state
    if (!seq_idle || !fill_idle || req_valid || answers.size() != 0) fail("walk ended with work outstanding");
    if (kc_valid || rq_valid || slot_ready != 0 || qhalf_ready != 0 || walk_aborting) fail("walker outputs not idle after the walk");
    if (abort_seen && current_active && current.last && current_row != 16) fail("last key cube not completed after the abort");
    if (!abort_seen) begin
      if (request_count != expected_requests.size()) fail($sformatf("%0d requests, expected %0d", request_count, expected_requests.size()));
      if (descriptor_count != expected_descriptors.size()) fail($sformatf("%0d descriptors, expected %0d", descriptor_count, expected_descriptors.size()));
      if (cube_count != expected_descriptors.size() || row_count != 16 * expected_descriptors.size()) fail("rows or cubes missing");
    end
    longest = 0;
    for (int query = 1; query < query_start.size(); query++) begin
      if (query_start[query] - query_start[query - 1] > longest) longest = query_start[query] - query_start[query - 1];
    end
    $write("walk %0d: extent %0dx%0dx%0d, %0d cycles, %0d requests, %0d cubes, longest query %0d cycles",
           index, extent[7:0], extent[15:8], extent[23:16], cycle - walk_start_cycle, request_count, cube_count, longest);
    if (abort_seen) $write(", aborted, %0d rows issued after the abort", rows_after_abort);
    $write("\n");
  endtask

  initial begin
    string text;
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("request_stall=%d", request_stall));
    void'($value$plusargs("fill_gap=%d", fill_gap));
    void'($value$plusargs("fill_latency=%d", fill_latency));
    void'($value$plusargs("norm_delay=%d", norm_delay));
    void'($value$plusargs("norm_interval=%d", norm_interval));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    for (int index = 0; index < MAX_WALKS; index++) begin
      longint abort_cycle;
      abort_after[index] = 0;
      if ($value$plusargs($sformatf("walk%0d=%%s", index), text)) begin
        walk_folder[index] = text;
        walk_count = index + 1;
      end
      if ($value$plusargs($sformatf("abort%0d=%%d", index), abort_cycle)) begin
        abort_after[index] = abort_cycle;
      end
    end
    if (walk_count == 0) $fatal(1, "no +walk0=FOLDER given");
    void'($urandom(seed));

    repeat (8) @(posedge clk);
    port_hold <= 1'b0;
    @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);

    for (int index = 0; index < walk_count; index++) begin
      run_walk(index);
      repeat (20) @(posedge clk);
    end

    $display("K write waits %0d, V write waits %0d, Q write waits %0d, fill stalls %0d", k_write_waits, v_write_waits, q_write_waits, fill_stalls);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
