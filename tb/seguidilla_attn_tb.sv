// Self-checking top-level testbench of seguidilla_attn
module seguidilla_attn_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import seguidilla_pkg::*;

  // Register map
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_EXTENT = 12'h008;
  localparam logic [11:0] ADDR_DONE_COUNT = 12'h00C;
  localparam logic [31:0] CTRL_START = 32'h1;
  localparam logic [31:0] CTRL_ABORT = 32'h2;
  localparam logic [23:0] EXTENT_RESET = 24'h010101;

  // Shipped configuration
  localparam int SHIPPED_ARRAY_WIDTH = ARRAY_WIDTH_DEFAULT;
  localparam int READS_PER_WORD = slices(ARRAY_WIDTH_DEFAULT);
  localparam int PV_TO_OBUF_WRITE = pv_to_obuf_write(ARRAY_WIDTH_DEFAULT);
  localparam int SCAN_CHAINS = 8;

  // Vector storage
  localparam int BEATS_PER_CUBE = CUBE_ROWS * RESULT_BEATS_PER_ROW;
  localparam int MAX_CUBES = 64;
  localparam int MAX_WORDS = MAX_CUBES * CUBE_WORDS;
  localparam int MAX_BEATS = MAX_CUBES * BEATS_PER_CUBE;
  localparam int MAX_REQUESTS = 4096;
  localparam int OBUF_WORDS_PER_ROW = OBUF_WORDS / CUBE_ROWS;

  // Edge 1 is the first rising edge at which a reset input is sampled low (or
  // high). The core ports close at edge 4 after the fall at the latest, so from
  // edge 5 on req_valid, fill_ready and res_valid read 0 and no transfer
  // completes, up to edge 3 after the rise. APB: pready is low from edge 4
  // after the fall, before edge 3 after the rise, and at most four pclk cycles
  // after the rise.
  localparam int CORE_CLOSE_EDGE = 5;
  localparam int CORE_OPEN_EDGE = 4;
  localparam int APB_CLOSE_EDGE = 4;
  localparam int APB_OPEN_EDGE = 3;
  localparam int APB_READY_EDGE = 5;

  // Requests accepted and not completely answered
  localparam int MAX_OUTSTANDING = 8;

  // The core acts on an ABORT at most this many clk cycles after the APB write
  localparam int ABORT_SYNC_CYCLES = 16;

  // A row's K word 31 reaches its macro this many cycles after the row is issued
  localparam int ROW_ISSUE_TO_LAST_K_READ = CUBE_WORDS * READS_PER_WORD - 1 + RING_ISSUE_TO_MACRO;

  // Start of a walk (plan.rst, Walk, window and key-cube order: Start of a walk), edges
  // counted from START, the edge at which the core's start synchronizer shows start_req.
  // The walker's prefetch scan shows pass 0, offset 0 after edge 7, in which the fill unit
  // also takes the Q request into the request port register; the NoC stop takes it at 8.
  localparam int START_TO_SCAN = 7;
  localparam int START_TO_FIRST_REQUEST = 8;
  localparam int SCAN_PASSES = 3;
  localparam int WINDOW_OFFSETS = 27;
  // A taken offset of an entering cube: slot, K request, and two cycles for the V request
  localparam int ENTERING_CUBE_CYCLES = 4;
  // The one cube (0, 0, 0) of a 1x1x1 walk is at the window's centre offset, 13, and in
  // group B, so both scans take it in pass 1
  localparam int CENTRE_OFFSET = 13;
  // Fill stream: word k of the walk taken at q + 2 + k + k / 2 (two words in three cycles)
  localparam int REQUEST_TO_FIRST_FILL = 2;
  // Last word of a cube taken at edge a: input register a, write buffer a + 1, write
  // register a + 2, macro write and commit a + 3, fill_done a + 4, slot or Q half filled in
  // the walker a + 5, ready register of the sequencer a + 6
  localparam int LAST_FILL_TO_READY = 6;
  // Grant of a row's first O word to the normalizer, to the row's first result beat on
  // res_valid: second word granted 2 edges later, its second pair enters the dividers
  // after 3 more, six divider stages, the result port's output register
  localparam int GRANT_TO_FIRST_BEAT = 2 + 3 + 6 + 1;

  // Bench drive offsets after the clock edges
  localparam real APB_DRIVE_NS = 1.0;

  // pclk period (interface, Ports: 10 ns)
  localparam real PCLK_PERIOD_NS = 10.0;

  // Port pattern codes
  localparam int REQ_READY_ALWAYS = 0;
  localparam int REQ_READY_LOW_PERIODS = 1;
  localparam int RES_READY_ALWAYS = 0;
  localparam int RES_READY_MID_ROW = 1;
  localparam int RES_READY_RANDOM = 2;

  // Clocks, resets and ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic req_valid;
  logic req_ready = 1'b0;
  logic [31:0] req_data;
  logic fill_valid = 1'b0;
  logic fill_ready;
  logic [255:0] fill_data = '0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [127:0] res_data;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  seguidilla_attn dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_data    (req_data),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_data   (fill_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Failure reporting
  bit bench_failed = 1'b0;
  longint unsigned cycle = 0;

  function automatic void fail(input string message);
    if (!bench_failed) begin
      bench_failed = 1'b1;
      $display("ERROR at %0.3f ns (clk cycle %0d): %s", $realtime, cycle, message);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void note(input string message);
    $display("NOTE at %0.3f ns: %s", $realtime, message);
  endfunction

  // Clocks
  real period_ns = 0.889;
  real clk_high_ns = 0.444;
  real clk_low_ns = 0.445;
  real drive_delay_ns = 0.222;

  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.889;
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk_high_ns = (period_ps / 2) / 1000.0;
    clk_low_ns = (period_ps - period_ps / 2) / 1000.0;
    drive_delay_ns = (period_ps / 4) / 1000.0;
    #(0.1);
    forever begin
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
      #(clk_low_ns);
    end
  end

  // pclk starts at an offset unrelated to clk
  initial begin
    #(3.217);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD_NS / 2.0);
    end
  end

  // Vectors of the current case
  logic [255:0] q_words [MAX_WORDS];
  logic [255:0] k_words [MAX_WORDS];
  logic [255:0] v_words [MAX_WORDS];
  logic [127:0] res_beats [MAX_BEATS];
  logic [31:0] req_words [MAX_REQUESTS];
  logic [23:0] extent_word [1];

  string case_name = "";
  logic [23:0] case_extent = EXTENT_RESET;
  int case_x = 1;
  int case_y = 1;
  int case_z = 1;
  int case_cubes = 0;
  int case_requests = 0;
  int case_beats = 0;
  int case_key_cubes = 0;

  // Walk order, window sizes and cumulative row counts of the current case
  int walk_x [MAX_CUBES];
  int walk_y [MAX_CUBES];
  int walk_z [MAX_CUBES];
  int walk_window [MAX_CUBES];
  int walk_first_key_cube [MAX_CUBES];
  int walk_rows_end [MAX_CUBES];

  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      return 1'b0;
    end
    $fclose(descriptor);
    return 1'b1;
  endfunction

  function automatic int window_span(input int position, input int extent);
    int span;
    span = 1;
    if (position > 0) begin
      span++;
    end
    if (position < extent - 1) begin
      span++;
    end
    return span;
  endfunction

  function automatic void compute_walk();
    int index;
    int rows_before;
    int key_cubes;
    int x;
    int y;
    index = 0;
    rows_before = 0;
    key_cubes = 0;
    for (int z = 0; z < case_z; z++) begin
      for (int y_step = 0; y_step < case_y; y_step++) begin
        y = (z % 2 == 0) ? y_step : case_y - 1 - y_step;
        for (int x_step = 0; x_step < case_x; x_step++) begin
          x = (rows_before % 2 == 0) ? x_step : case_x - 1 - x_step;
          walk_x[index] = x;
          walk_y[index] = y;
          walk_z[index] = z;
          walk_window[index] = window_span(x, case_x) * window_span(y, case_y) * window_span(z, case_z);
          walk_first_key_cube[index] = key_cubes;
          key_cubes += walk_window[index];
          walk_rows_end[index] = key_cubes * CUBE_ROWS;
          index++;
        end
        rows_before++;
      end
    end
    case_key_cubes = key_cubes;
  endfunction

  task automatic load_case(input string name);
    string directory;
    string files [6];
    directory = {"tests/cases/", name, "/"};
    files = '{"extent.hex", "q.hex", "k.hex", "v.hex", "res.hex", "req.hex"};
    foreach (files[i]) begin
      if (!file_exists({directory, files[i]})) begin
        fail($sformatf("vector file %s%s is missing", directory, files[i]));
      end
    end

    extent_word[0] = '0;
    $readmemh({directory, "extent.hex"}, extent_word);
    case_extent = extent_word[0];
    case_x = case_extent[7:0];
    case_y = case_extent[15:8];
    case_z = case_extent[23:16];
    case_cubes = case_x * case_y * case_z;
    if (case_cubes == 0 || case_cubes > MAX_CUBES) begin
      fail($sformatf("case %s: extent %06h outside what the bench holds (1 to %0d cubes)", name, case_extent,
                     MAX_CUBES));
    end
    case_beats = case_cubes * BEATS_PER_CUBE;

    $readmemh({directory, "q.hex"}, q_words);
    $readmemh({directory, "k.hex"}, k_words);
    $readmemh({directory, "v.hex"}, v_words);

    // Result beats: all ones is a NaN pattern that never occurs as a result
    foreach (res_beats[i]) begin
      res_beats[i] = '1;
    end
    $readmemh({directory, "res.hex"}, res_beats);
    if (res_beats[case_beats - 1] === '1 || (case_beats < MAX_BEATS && res_beats[case_beats] !== '1)) begin
      fail($sformatf("case %s: res.hex does not hold exactly %0d beats", name, case_beats));
    end

    // Requests: bits 31:26 are zero in every request word
    foreach (req_words[i]) begin
      req_words[i] = '1;
    end
    $readmemh({directory, "req.hex"}, req_words);
    case_requests = 0;
    while (case_requests < MAX_REQUESTS && req_words[case_requests] !== '1) begin
      case_requests++;
    end
    if (case_requests == 0) begin
      fail($sformatf("case %s: req.hex holds no request", name));
    end

    case_name = name;
    compute_walk();
    note($sformatf("case %s: extent X=%0d Y=%0d Z=%0d, %0d query cubes, %0d key cubes, %0d requests",
                   name, case_x, case_y, case_z, case_cubes, case_key_cubes, case_requests));
  endtask

  // Core reset windows, counted in rising clk edges
  int unsigned core_low_edges = 0;
  int unsigned core_high_edges = 0;
  bit core_port_closed = 1'b0;
  bit core_reset_disturbed = 1'b1;

  // Walk expectations
  bit walk_active = 1'b0;
  string walk_label = "";
  int req_index = 0;
  int res_index = 0;
  longint unsigned cube_last_beat_cycle [MAX_CUBES];
  longint abort_cycle = -1;
  realtime abort_time = 0.0;
  int abort_res_index = 0;
  int k_probe_base = 0;
  int obuf_probe_base = 0;
  realtime walk_start_time = 0.0;
  longint unsigned walk_start_cycle = 0;

  // Edges of the walk's first request, first result beat and last fill word
  longint unsigned first_request_cycle = 0;
  int unsigned first_request_high_edges = 0;
  realtime first_request_time = 0.0;
  longint unsigned first_beat_cycle = 0;
  longint unsigned last_fill_cycle = 0;

  // NoC model settings
  int req_ready_mode = REQ_READY_ALWAYS;
  int fill_latency_min = 1;
  int fill_latency_spread = 0;
  int fill_gap_percent = 0;
  bit fill_junk_in_reset = 1'b0;

  // Result consumer settings
  int res_ready_mode = RES_READY_ALWAYS;
  int res_hold_at = -1;

  // A held beat is taken at the first clk edge at or after this time (0: no release)
  realtime res_release_time = 0.0;

  // Time of the clk edge of the last accepted result beat
  realtime res_accept_time = 0.0;

  // NoC model state: answers in request order
  logic [31:0] answer_request [$];
  longint unsigned answer_due [$];
  int fill_word = 0;
  int fill_gap = 0;
  bit fill_junk = 1'b0;
  int req_ready_left = 0;
  int res_gap = 0;

  // Port history for the hold rules
  bit req_valid_last = 1'b0;
  bit req_ready_last = 1'b0;
  logic [31:0] req_data_last = '0;
  bit res_valid_last = 1'b0;
  bit res_ready_last = 1'b0;
  logic [127:0] res_data_last = '0;

  function automatic string cube_text(input int index);
    return $sformatf("query cube %0d (%0d,%0d,%0d)", index, walk_x[index], walk_y[index], walk_z[index]);
  endfunction

  function automatic string beat_text(input int index);
    int cube;
    cube = index / BEATS_PER_CUBE;
    return $sformatf("beat %0d of %s, row %0d, beat %0d of the row", index, cube_text(cube),
                     (index % BEATS_PER_CUBE) / RESULT_BEATS_PER_ROW, index % RESULT_BEATS_PER_ROW);
  endfunction

  function automatic logic [255:0] cube_word(input logic [31:0] request, input int word);
    int index;
    index = ((int'(request[23:16]) * case_y + int'(request[15:8])) * case_x + int'(request[7:0])) * CUBE_WORDS + word;
    if (index >= MAX_WORDS) begin
      return '0;
    end
    case (request[25:24])
      2'd0: return q_words[index];
      2'd1: return k_words[index];
      default: return v_words[index];
    endcase
  endfunction

  function automatic void check_request(input logic [31:0] request);
    if (request[31:26] != 6'd0 || request[25:24] == 2'd3 || int'(request[7:0]) >= case_x ||
        int'(request[15:8]) >= case_y || int'(request[23:16]) >= case_z) begin
      fail($sformatf("%s: malformed request %08h (volume %0dx%0dx%0d)", walk_label, request, case_x, case_y, case_z));
    end
    if (req_index >= case_requests) begin
      fail($sformatf("%s: request %0d (%08h) beyond the %0d requests of the walk", walk_label, req_index,
                     request, case_requests));
    end
    if (request !== req_words[req_index]) begin
      fail($sformatf("%s: request %0d is %08h, expected %08h", walk_label, req_index, request, req_words[req_index]));
    end
    if (req_index == 0) begin
      first_request_cycle = cycle;
      first_request_high_edges = core_high_edges;
      first_request_time = $realtime;
    end
    req_index++;
  endfunction

  function automatic void check_result(input logic [127:0] beat);
    if (res_index >= case_beats) begin
      fail($sformatf("%s: result beat %0d beyond the %0d beats of the walk", walk_label, res_index, case_beats));
    end
    if (beat !== res_beats[res_index]) begin
      fail($sformatf("%s: %s is %032h, expected %032h", walk_label, beat_text(res_index), beat, res_beats[res_index]));
    end
    if (res_index == 0) begin
      first_beat_cycle = cycle;
    end
    res_index++;
    if (res_index % BEATS_PER_CUBE == 0) begin
      cube_last_beat_cycle[res_index / BEATS_PER_CUBE - 1] = cycle;
    end
  endfunction

  // Streaming ports: NoC model, result consumer and port checks
  always @(posedge clk) begin
    bit sampled_rst_n;
    bit req_fire;
    bit fill_fire;
    bit res_fire;
    bit new_request;
    bit next_req_ready;
    bit next_fill_valid;
    logic [255:0] next_fill_data;
    bit next_res_ready;

    cycle++;
    sampled_rst_n = rst_n;

    // Reset windows
    if (!sampled_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
      core_low_edges = 0;
    end
    core_port_closed = (!sampled_rst_n && core_low_edges >= CORE_CLOSE_EDGE) ||
                       (sampled_rst_n && core_high_edges < CORE_OPEN_EDGE);
    core_reset_disturbed = !sampled_rst_n || core_high_edges < CORE_OPEN_EDGE;
    if (!sampled_rst_n && core_low_edges == 1) begin
      walk_active = 1'b0;
    end

    req_fire = req_valid === 1'b1 && req_ready === 1'b1;
    fill_fire = fill_valid === 1'b1 && fill_ready === 1'b1;
    res_fire = res_valid === 1'b1 && res_ready === 1'b1;

    // Ports closed while the core is in reset
    if (core_port_closed && (req_valid !== 1'b0 || fill_ready !== 1'b0 || res_valid !== 1'b0)) begin
      fail($sformatf("port outputs not closed in reset: req_valid %b, fill_ready %b, res_valid %b", req_valid,
                     fill_ready, res_valid));
    end
    if (core_port_closed && req_fire) begin
      fail("request transfer while the core is in reset");
    end
    if (core_port_closed && fill_fire) begin
      fail("fill transfer while the core is in reset");
    end
    if (core_port_closed && res_fire) begin
      fail("result transfer while the core is in reset");
    end

    // Outputs known once out of reset
    if (!core_reset_disturbed) begin
      if ($isunknown({req_valid, fill_ready, res_valid})) begin
        fail("unknown value on req_valid, fill_ready or res_valid");
      end
      if (req_valid && $isunknown(req_data)) begin
        fail("unknown value on req_data while req_valid");
      end
      if (res_valid && $isunknown(res_data)) begin
        fail("unknown value on res_data while res_valid");
      end
    end

    // Valid is held with stable data until the transfer
    if (!core_reset_disturbed && req_valid_last && !req_ready_last) begin
      if (req_valid !== 1'b1) begin
        fail("req_valid withdrawn before the transfer");
      end
      if (req_data !== req_data_last) begin
        fail($sformatf("req_data changed from %08h to %08h before the transfer", req_data_last, req_data));
      end
    end
    if (!core_reset_disturbed && res_valid_last && !res_ready_last) begin
      if (res_valid !== 1'b1) begin
        fail("res_valid withdrawn before the transfer");
      end
      if (res_data !== res_data_last) begin
        fail("res_data changed before the transfer");
      end
    end

    // Nothing appears without a START
    if (!core_reset_disturbed && !walk_active && req_valid === 1'b1) begin
      fail($sformatf("request %08h with no walk started", req_data));
    end
    if (!core_reset_disturbed && !walk_active && res_valid === 1'b1) begin
      fail("result beat offered with no walk running");
    end

    // Requests stop after an abort
    new_request = req_valid === 1'b1 && (!req_valid_last || req_ready_last);
    if (!core_reset_disturbed && new_request && abort_cycle >= 0 &&
        longint'(cycle) > abort_cycle + ABORT_SYNC_CYCLES) begin
      fail($sformatf("%s: new request %08h %0d cycles after the ABORT", walk_label, req_data,
                     longint'(cycle) - abort_cycle));
    end

    // Accepted requests: the NoC stop drops those taken while it is in reset
    if (req_fire && sampled_rst_n) begin
      check_request(req_data);
      if (answer_request.size() >= MAX_OUTSTANDING) begin
        fail($sformatf("%s: request %08h taken with %0d requests outstanding", walk_label, req_data,
                       answer_request.size()));
      end
      answer_request.push_back(req_data);
      answer_due.push_back(cycle + fill_latency_min + (fill_latency_spread > 0 ? $urandom % fill_latency_spread : 0));
    end

    // Accepted fill words
    if (fill_fire && sampled_rst_n && !fill_junk) begin
      last_fill_cycle = cycle;
      fill_word++;
      if (fill_word == CUBE_WORDS) begin
        void'(answer_request.pop_front());
        void'(answer_due.pop_front());
        fill_word = 0;
      end else if (fill_gap_percent > 0 && ($urandom % 100) < fill_gap_percent) begin
        fill_gap = 2 * ($urandom % 8) + 1;
      end
    end

    // Accepted result beats; the consumer is reset with the core
    if (res_fire && sampled_rst_n) begin
      res_accept_time = $realtime;
      check_result(res_data);
      if (res_ready_mode == RES_READY_MID_ROW && res_index % RESULT_BEATS_PER_ROW == 4 &&
          (res_index / RESULT_BEATS_PER_ROW) % 3 != 2) begin
        res_gap = 2 * ($urandom % 9) + 3;
      end
    end

    req_valid_last = req_valid === 1'b1;
    req_ready_last = req_ready === 1'b1;
    req_data_last = req_data;
    res_valid_last = res_valid === 1'b1;
    res_ready_last = res_ready === 1'b1;
    res_data_last = res_data;

    // Request acceptance pattern
    if (req_ready_mode == REQ_READY_LOW_PERIODS) begin
      if (req_ready_left > 0) begin
        req_ready_left--;
        next_req_ready = req_ready;
      end else if (req_ready) begin
        req_ready_left = 11 + 2 * ($urandom % 14);
        next_req_ready = 1'b0;
      end else begin
        req_ready_left = 20 + $urandom % 180;
        next_req_ready = 1'b1;
      end
    end else begin
      next_req_ready = 1'b1;
    end

    // Fill answers; the channel is flushed with the core reset
    next_fill_data = fill_data;
    if (!sampled_rst_n) begin
      answer_request.delete();
      answer_due.delete();
      fill_word = 0;
      fill_gap = 0;
      fill_junk = fill_junk_in_reset;
      next_fill_valid = fill_junk_in_reset;
      if (fill_junk_in_reset) begin
        next_fill_data = {8{$urandom}};
      end
    end else if (fill_valid && !fill_fire && !fill_junk) begin
      next_fill_valid = 1'b1;
    end else begin
      fill_junk = 1'b0;
      if (fill_gap > 0) begin
        fill_gap--;
        next_fill_valid = 1'b0;
      end else if (answer_request.size() > 0 && cycle >= answer_due[0]) begin
        next_fill_valid = 1'b1;
        next_fill_data = cube_word(answer_request[0], fill_word);
      end else begin
        next_fill_valid = 1'b0;
      end
    end

    // Result acceptance pattern
    if (res_hold_at >= 0 && res_index >= res_hold_at &&
        !(res_release_time > 0.0 && $realtime + period_ns >= res_release_time - 0.001)) begin
      next_res_ready = 1'b0;
    end else if (res_ready_mode == RES_READY_MID_ROW && res_gap > 0) begin
      res_gap--;
      next_res_ready = 1'b0;
    end else if (res_ready_mode == RES_READY_RANDOM) begin
      next_res_ready = ($urandom % 100) < 55;
    end else begin
      next_res_ready = 1'b1;
    end

    #(drive_delay_ns);
    req_ready = next_req_ready;
    fill_valid = next_fill_valid;
    fill_data = next_fill_data;
    res_ready = next_res_ready;
  end

  // APB reset windows and transfer checks
  int unsigned apb_low_edges = 0;
  int unsigned apb_high_edges = 0;

  always @(posedge pclk) begin
    bit apb_closed;
    if (!presetn) begin
      apb_low_edges++;
      apb_high_edges = 0;
    end else begin
      apb_high_edges++;
      apb_low_edges = 0;
    end
    apb_closed = (!presetn && apb_low_edges >= APB_CLOSE_EDGE) || (presetn && apb_high_edges < APB_OPEN_EDGE);
    if (apb_closed && apb_psel && apb_penable && apb_pready === 1'b1) begin
      fail("APB transfer completed while the APB domain is in reset");
    end
    if (!apb_closed && presetn && apb_psel && apb_penable) begin
      if ($isunknown(apb_pready)) begin
        fail("unknown value on apb_pready in an access phase");
      end
      if (apb_pready && $isunknown({apb_pslverr, apb_prdata})) begin
        fail("unknown value on apb_prdata or apb_pslverr at the end of a transfer");
      end
    end
  end
  // APB master. One process runs every access and checks its outcome, so the
  // access sequence exists once in the compiled bench.
  int apb_requested = 0;
  int apb_completed = 0;
  bit apb_command_write = 1'b0;
  logic [11:0] apb_command_address = '0;
  logic [31:0] apb_command_data = '0;
  bit apb_command_expect_error = 1'b0;
  bit apb_command_check_data = 1'b0;
  string apb_command_label = "";
  logic [31:0] apb_result_data = '0;
  realtime apb_last_transfer_time = 0.0;

  initial begin
    logic error;
    forever begin
      while (apb_requested == apb_completed) begin
        @(posedge pclk);
      end

      // Setup phase
      #(APB_DRIVE_NS);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_command_write;
      apb_paddr = apb_command_address;
      apb_pwdata = apb_command_write ? apb_command_data : $urandom;

      // Access phase, completed by pready
      @(posedge pclk);
      #(APB_DRIVE_NS);
      apb_penable = 1'b1;
      forever begin
        @(posedge pclk);
        if (apb_pready === 1'b1) begin
          break;
        end
        if (presetn && apb_high_edges >= APB_READY_EDGE) begin
          fail($sformatf("%s: APB access to %03h waits with apb_pready low out of reset", apb_command_label,
                         apb_command_address));
        end
      end
      apb_result_data = apb_prdata;
      error = apb_pslverr;
      apb_last_transfer_time = $realtime;

      // Outcome
      if (error !== apb_command_expect_error) begin
        fail($sformatf("%s: %s %03h gave pslverr %b, expected %b", apb_command_label,
                       apb_command_write ? "write to" : "read of", apb_command_address, error,
                       apb_command_expect_error));
      end
      if (apb_command_check_data && apb_result_data !== apb_command_data) begin
        fail($sformatf("%s: read of %03h returned %08h, expected %08h", apb_command_label, apb_command_address,
                       apb_result_data, apb_command_data));
      end
      apb_completed++;

      #(APB_DRIVE_NS);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = $urandom;
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input bit expect_error, input bit check_data, input string what);
    apb_command_write = write;
    apb_command_address = address;
    apb_command_data = data;
    apb_command_expect_error = expect_error;
    apb_command_check_data = check_data;
    apb_command_label = what;
    apb_requested++;
    wait (apb_completed == apb_requested);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error,
                           input string what);
    apb_access(1'b1, address, data, expect_error, 1'b0, what);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input string what);
    apb_access(1'b0, address, '0, 1'b0, 1'b0, what);
    data = apb_result_data;
  endtask

  task automatic apb_read_check(input logic [11:0] address, input logic [31:0] expected, input bit expect_error,
                                input string what);
    apb_access(1'b0, address, expected, expect_error, 1'b1, what);
  endtask

  // Probe access: K-ring reads of word 31 and output-buffer writes since the walk began
  function automatic int k_reads_since_start();
    return (tb_probe_pkg::k_word31_read_time.size() - k_probe_base) / READS_PER_WORD;
  endfunction

  function automatic int k_reads_until(input realtime limit);
    int count;
    count = 0;
    for (int i = k_probe_base; i < tb_probe_pkg::k_word31_read_time.size(); i++) begin
      if (tb_probe_pkg::k_word31_read_time[i] <= limit) begin
        count++;
      end
    end
    return count / READS_PER_WORD;
  endfunction

  // Query cubes whose last key cube has all rows issued (slack 0), or has begun (slack = rows of a key cube)
  function automatic int queries_complete(input int rows_issued, input int slack);
    int count;
    count = 0;
    for (int q = 0; q < case_cubes; q++) begin
      if (walk_rows_end[q] - slack <= rows_issued) begin
        count++;
      end
    end
    return count;
  endfunction

  // Walk control
  function automatic void reset_walk_expectations(input string what);
    walk_label = what;
    req_index = 0;
    res_index = 0;
    abort_cycle = -1;
    abort_res_index = 0;
    foreach (cube_last_beat_cycle[i]) begin
      cube_last_beat_cycle[i] = 0;
    end
    k_probe_base = tb_probe_pkg::k_word31_read_time.size();
    obuf_probe_base = tb_probe_pkg::obuf_write_time.size();
    walk_start_time = $realtime;
    walk_start_cycle = cycle;
    first_request_cycle = 0;
    first_request_high_edges = 0;
    first_request_time = 0.0;
    first_beat_cycle = 0;
    last_fill_cycle = 0;
  endfunction

  function automatic longint walk_cycle_limit();
    return longint'(case_key_cubes) * 1500 + 20000;
  endfunction

  // Polls STATUS until BUSY falls, checking DONE_COUNT on the way
  bit saw_aborting = 1'b0;

  task automatic wait_idle(input string what, input longint max_cycles);
    logic [31:0] status;
    logic [31:0] count;
    longint unsigned first_cycle;
    int last_count;
    first_cycle = cycle;
    last_count = 0;
    saw_aborting = 1'b0;
    forever begin
      apb_read(ADDR_STATUS, status, {what, ": STATUS poll"});
      if (status[31:2] !== '0) begin
        fail($sformatf("%s: STATUS reads %08h (bits 31:2 set)", what, status));
      end
      if (status[1]) begin
        saw_aborting = 1'b1;
        if (!status[0]) begin
          fail($sformatf("%s: STATUS reads ABORTING without BUSY", what));
        end
      end else if (status[0] && (saw_aborting || abort_cycle >= 0)) begin
        fail($sformatf("%s: STATUS reads BUSY without ABORTING after an ABORT", what));
      end
      if (!status[0]) begin
        break;
      end
      apb_read(ADDR_DONE_COUNT, count, {what, ": DONE_COUNT poll"});
      if (count[31:24] !== '0) begin
        fail($sformatf("%s: DONE_COUNT reads %08h (bits 31:24 set)", what, count));
      end
      if (int'(count) > res_index / BEATS_PER_CUBE) begin
        fail($sformatf("%s: DONE_COUNT reads %0d with %0d query cubes delivered", what, count,
                       res_index / BEATS_PER_CUBE));
      end
      if (int'(count) < last_count) begin
        fail($sformatf("%s: DONE_COUNT fell from %0d to %0d", what, last_count, count));
      end
      last_count = count;
      if (cycle - first_cycle > max_cycles) begin
        fail($sformatf("%s: still BUSY after %0d cycles (%0d of %0d requests, %0d of %0d result beats)", what,
                       max_cycles, req_index, case_requests, res_index, case_beats));
      end
      repeat (2) @(posedge pclk);
    end
    walk_active = 1'b0;
  endtask

  // Handoff from the macro probes, on the rows of each query's first key cube
  int handoff_max = -1;
  int handoff_rows = 0;

  function automatic void measure_handoff(input string what);
    realtime write_time [$];
    int unsigned write_address [$];
    int rows;
    int index;
    int edges;
    realtime read_time;

    for (int i = obuf_probe_base; i < tb_probe_pkg::obuf_write_time.size(); i++) begin
      if (tb_probe_pkg::obuf_write_addr[i] % OBUF_WORDS_PER_ROW == 0) begin
        write_time.push_back(tb_probe_pkg::obuf_write_time[i]);
        write_address.push_back(tb_probe_pkg::obuf_write_addr[i]);
      end
    end
    rows = case_key_cubes * CUBE_ROWS;
    if (k_reads_since_start() != rows) begin
      fail($sformatf("%s: the K ring macros reported %0d reads of word 31 for %0d rows", what, k_reads_since_start(),
                     rows));
    end
    if (write_time.size() != rows) begin
      fail($sformatf("%s: the output buffer reported %0d writes of a row's first word for %0d rows", what,
                     write_time.size(), rows));
    end
    if (write_time[rows - 1] < walk_start_time || write_time[rows - 1] > $realtime) begin
      fail($sformatf("%s: probe times are not in ns (last write at %0.3f)", what, write_time[rows - 1]));
    end

    for (int query = 0; query < case_cubes; query++) begin
      for (int row = 0; row < CUBE_ROWS; row++) begin
        index = walk_first_key_cube[query] * CUBE_ROWS + row;
        if (write_address[index] != OBUF_WORDS_PER_ROW * row) begin
          fail($sformatf("%s: first-word write %0d goes to address %0d, row %0d expected", what, index,
                         write_address[index], row));
        end
        read_time = tb_probe_pkg::k_word31_read_time[k_probe_base + (index + 1) * READS_PER_WORD - 1];
        edges = $rtoi((write_time[index] - read_time) / period_ns + 0.5);
        if (edges - PV_TO_OBUF_WRITE > handoff_max) begin
          handoff_max = edges - PV_TO_OBUF_WRITE;
        end
        handoff_rows++;
      end
    end
  endfunction

  // End of a complete walk
  task automatic check_full_walk(input string what);
    if (res_index != case_beats) begin
      fail($sformatf("%s: BUSY fell after %0d of %0d result beats", what, res_index, case_beats));
    end
    if (req_index != case_requests) begin
      fail($sformatf("%s: BUSY fell after %0d of %0d requests", what, req_index, case_requests));
    end
    if (answer_request.size() != 0) begin
      fail($sformatf("%s: BUSY fell with %0d requests still unanswered", what, answer_request.size()));
    end
    if (saw_aborting) begin
      fail($sformatf("%s: STATUS showed ABORTING with no ABORT written", what));
    end
    apb_read_check(ADDR_DONE_COUNT, case_cubes, 1'b0, {what, ": DONE_COUNT at the end"});
    measure_handoff(what);
    note($sformatf("%s: %0d requests and %0d result beats correct, last beat %0d cycles after START", what,
                   req_index, res_index, cube_last_beat_cycle[case_cubes - 1] - walk_start_cycle));
  endtask

  // Start of a 1x1x1 walk with prompt fills: the first row and the first result beat
  // come at the edges that plan.rst derives (Walk, window and key-cube order: Start of a
  // walk). Edges are counted from q, the edge at which the NoC stop takes the Q request,
  // which is START + 8.
  //
  // Hand-over: the prefetch scan shows pass 0, offset 0 after START + 7 and one offset per
  // cycle over three passes of 27 offsets, and the one cube adds four cycles for its slot
  // and its K and V requests, so the scan has ended at START + 7 + 81 + 4 = START + 92 and
  // the query becomes current at START + 93. The descriptor scan shows the cube's offset,
  // 27 + 13 = 40 offsets in, after START + 133, offers the descriptor at START + 134, the
  // sequencer takes it at START + 135 and can register it ready at START + 136 = q + 128.
  //
  // Fills: word k of the walk's 96 fill words (Q, K, V cube) is taken at q + 2 + k + k / 2,
  // the V cube's last word (k = 95) at q + 144, and the sequencer registers the cube ready
  // six edges later, at q + 150.
  //
  // Row start: the sequencer starts the row in the first cycle with parity 0 that begins at
  // or after the later ready edge. Parity reads 0 after every edge with an even number
  // counted from the release of rst_n (edge 1 is the first at which rst_n is sampled high),
  // and K word 0 is in the issue register at the next edge, R. The row's last K read (word
  // 31, last slice) reaches its macro at R + 32 * SLICES + 1, the P vector is captured 13
  // edges later, the row's last O word is written PV_TO_OBUF_WRITE + 2 * SLICES * 15 edges
  // after that, and at that edge the normalizer's read of the row's first word is granted;
  // the first beat is on res_valid 12 edges later and is taken at the next edge.
  task automatic check_walk_start(input string what);
    longint unsigned start;
    longint unsigned scan_end;
    longint unsigned current;
    longint unsigned offered;
    longint unsigned scan_ready;
    longint unsigned fill_last;
    longint unsigned fill_ready;
    longint unsigned decision;
    longint unsigned issue;
    longint unsigned grant;
    longint unsigned expected_read;
    longint unsigned expected_beat;
    longint unsigned read_edge;
    int fill_words;
    realtime read_time;

    if (case_cubes != 1 || case_requests != 3) begin
      fail($sformatf("%s: the walk-start check needs a 1x1x1 walk", what));
    end
    if (req_ready_mode != REQ_READY_ALWAYS || fill_latency_min != 1 || fill_latency_spread != 0 ||
        fill_gap_percent != 0 || res_ready_mode != RES_READY_ALWAYS || res_hold_at >= 0) begin
      fail($sformatf("%s: the walk-start check needs prompt ports", what));
    end
    if (k_reads_since_start() != CUBE_ROWS || res_index != BEATS_PER_CUBE) begin
      fail($sformatf("%s: the walk-start check needs the complete walk", what));
    end

    // Hand-over path: scan end, current query, descriptor offered, taken, ready
    start = first_request_cycle - START_TO_FIRST_REQUEST;
    scan_end = start + START_TO_SCAN + SCAN_PASSES * WINDOW_OFFSETS + ENTERING_CUBE_CYCLES;
    current = scan_end + 1;
    offered = current + WINDOW_OFFSETS + CENTRE_OFFSET + 1;
    scan_ready = offered + 2;

    // Fill path
    fill_words = 3 * CUBE_WORDS;
    fill_last = first_request_cycle + REQUEST_TO_FIRST_FILL + (fill_words - 1) + (fill_words - 1) / 2;
    fill_ready = fill_last + LAST_FILL_TO_READY;

    // Row start in the first cycle with parity 0
    decision = (scan_ready > fill_ready) ? scan_ready : fill_ready;
    if ((first_request_high_edges + (decision - first_request_cycle)) % 2 != 0) begin
      decision++;
    end
    issue = decision + 1;
    expected_read = issue + ROW_ISSUE_TO_LAST_K_READ;
    grant = expected_read + HANDOFF_CYCLES + PV_TO_OBUF_WRITE + 2 * READS_PER_WORD * (OBUF_WORDS_PER_ROW - 1);
    expected_beat = grant + GRANT_TO_FIRST_BEAT + 1;

    // The macro's clock edge can follow the bench's edge by the clock tree's insertion
    // delay (at most 350 ps) in a netlist simulated with delays, so the time is rounded
    // down with a quarter period of margin
    read_time = tb_probe_pkg::k_word31_read_time[k_probe_base + READS_PER_WORD - 1];
    read_edge = first_request_cycle + longint'($floor((read_time - first_request_time) / period_ns + 0.25));

    if (read_edge != expected_read) begin
      fail($sformatf("%s: the first row's last K read reached its macro %0d edges after the Q request was taken, expected %0d (hand-over ready at %0d, last fill word expected at %0d and taken at %0d)",
                     what, read_edge - first_request_cycle, expected_read - first_request_cycle,
                     scan_ready - first_request_cycle, fill_last - first_request_cycle,
                     last_fill_cycle - first_request_cycle));
    end else if (first_beat_cycle != expected_beat) begin
      fail($sformatf("%s: the first result beat was taken %0d edges after the Q request, expected %0d", what,
                     first_beat_cycle - first_request_cycle, expected_beat - first_request_cycle));
    end else begin
      note($sformatf("%s: first row issued %0d and first result beat taken %0d edges after the Q request, as derived",
                     what, issue - first_request_cycle, expected_beat - first_request_cycle));
    end
  endtask

  // End of an aborted walk. The delivered query cubes are the first ones of the
  // walk: every query cube with a beat accepted before the ABORT, and every one
  // whose last key cube had begun when the core saw the ABORT.
  task automatic check_abort(input string what, input int expected_cubes);
    int delivered;
    int started;
    int rows_low;
    int rows_high;
    int low;
    int high;

    if (res_index % BEATS_PER_CUBE != 0) begin
      fail($sformatf("%s: BUSY fell after a partial query cube (%0d beats)", what, res_index));
    end
    delivered = res_index / BEATS_PER_CUBE;

    started = (abort_res_index + BEATS_PER_CUBE - 1) / BEATS_PER_CUBE;
    rows_low = k_reads_until(abort_time + (ROW_ISSUE_TO_LAST_K_READ - 0.5) * period_ns);
    rows_high = k_reads_until(abort_time + (ABORT_SYNC_CYCLES + ROW_ISSUE_TO_LAST_K_READ + 0.5) * period_ns);
    low = queries_complete(rows_low, CUBE_ROWS - 1);
    high = queries_complete(rows_high, CUBE_ROWS);
    if (low < started) begin
      low = started;
    end
    if (high > started + 1) begin
      high = started + 1;
    end
    if (delivered < low || delivered > high) begin
      fail($sformatf("%s: %0d query cubes delivered after the ABORT; %0d had beats out and %0d to %0d rows were issued, so %0d to %0d expected", what, delivered, started, rows_low, rows_high, low, high));
    end
    if (expected_cubes >= 0 && delivered != expected_cubes) begin
      fail($sformatf("%s: %0d query cubes delivered after the ABORT, %0d expected", what, delivered, expected_cubes));
    end
    if (answer_request.size() != 0) begin
      fail($sformatf("%s: BUSY fell with %0d requests still unanswered", what, answer_request.size()));
    end
    apb_read_check(ADDR_DONE_COUNT, delivered, 1'b0, {what, ": DONE_COUNT after the ABORT"});
    note($sformatf("%s: aborted with %0d of %0d query cubes delivered after %0d requests", what, delivered,
                   case_cubes, req_index));
  endtask

  // Test steps. Each test is a list of steps run by one interpreter loop, so
  // every operation appears once in the compiled bench.
  typedef enum int {
    STEP_CASE,              // load the case named by text
    STEP_PORTS,             // port pattern preset (value)
    STEP_JUNK_IN_RESET,     // fill_valid with junk data while rst_n is low (value)
    STEP_EXTENT,            // write EXTENT from the case and read it back
    STEP_START,             // START; value 1: the next accesses read BUSY = 1 and DONE_COUNT = 0
    STEP_FINISH,            // wait for BUSY to fall; the walk is complete and correct
    STEP_ABORT,             // write ABORT; value 1: the next STATUS read shows BUSY and ABORTING
    STEP_CHECK_ABORT,       // wait for BUSY to fall; value: query cubes delivered, -1 for the rule alone
    STEP_EXPECT_NO_WALK,    // BUSY falls with no request, DONE_COUNT and STATUS read 0
    STEP_WAIT_ROWS,         // wait for row (value: query whose end counts, -1 for the walk start) + extra
    STEP_WAIT_BEATS,        // wait for value result beats
    STEP_WAIT_ANSWERS,      // wait up to value cycles for an outstanding request
    STEP_WAIT_CYCLES,       // wait value clk cycles
    STEP_HOLD_RESULTS,      // res_ready low from beat value on (-1 releases)
    STEP_RST_LOW,           // rst_n falls extra ps after the previous step (0: after the next clk edge)
    STEP_RST_HIGH,          // rst_n rises after value clk cycles
    STEP_PRESET_LOW,        // presetn falls extra ps after the previous step (0: after the next pclk edge)
    STEP_PRESET_HIGH,       // presetn rises after value pclk cycles
    STEP_WAIT_FILL,         // wait up to value cycles for a fill in the middle of a cube
    STEP_NOTE_HELD_START,   // read STATUS: BUSY tells whether a START written in the reset is held
    STEP_FINISH_IF_HELD,    // as STEP_FINISH for a held START, else as STEP_EXPECT_NO_WALK
    STEP_READ_BEGIN,        // start a read of value, expect extra, without waiting for it
    STEP_APB_WAIT,          // wait for the APB accesses under way
    STEP_READ,              // read value, expect extra, pslverr flag
    STEP_WRITE,             // write extra to value, pslverr flag
    STEP_CUBE_CYCLES,       // cube_cycles from the last walk
    STEP_BUSY_AFTER_LAST,   // hold the walk's last beat, then read STATUS 13 clk cycles after it is taken
    STEP_WALK_START         // first row and first result beat of a 1x1x1 walk at the derived edges
  } step_kind_e;

  typedef struct {
    step_kind_e kind;
    string text;
    int value;
    int extra;
    bit flag;
  } step_t;

  step_t steps [$];

  localparam int PORTS_PROMPT = 0;
  localparam int PORTS_LATE_FILLS = 1;
  localparam int PORTS_RANDOM_BACKPRESSURE = 2;
  localparam int PORTS_MID_ROW_BACKPRESSURE = 3;

  function automatic void add(input step_kind_e kind, input string text = "", input int value = 0,
                              input int extra = 0, input bit flag = 1'b0);
    step_t step;
    step.kind = kind;
    step.text = text;
    step.value = value;
    step.extra = extra;
    step.flag = flag;
    steps.push_back(step);
  endfunction

  function automatic void add_walk(input string label);
    add(STEP_EXTENT, label);
    add(STEP_START, label, 1);
    add(STEP_FINISH, label);
  endfunction

  function automatic void add_core_reset(input int cycles, input int delay_ps = 0);
    add(STEP_RST_LOW, "", 0, delay_ps);
    add(STEP_RST_HIGH, "", cycles);
  endfunction

  function automatic void add_apb_reset(input int cycles, input int delay_ps = 0);
    add(STEP_PRESET_LOW, "", 0, delay_ps);
    add(STEP_PRESET_HIGH, "", cycles);
  endfunction

  function automatic void add_read(input logic [11:0] address, input logic [31:0] expected, input bit error,
                                   input string label);
    add(STEP_READ, label, address, expected, error);
  endfunction

  function automatic void add_write(input logic [11:0] address, input logic [31:0] data, input bit error,
                                    input string label);
    add(STEP_WRITE, label, address, data, error);
  endfunction

  // Tests
  string case_argument = "";
  int cube_cycles = -1;
  bit start_held = 1'b0;

  function automatic void plan_workload();
    add(STEP_CASE, case_argument != "" ? case_argument : "workload");
    add(STEP_PORTS, "", PORTS_PROMPT);
    add_walk("workload");
    add(STEP_CUBE_CYCLES);
  endfunction

  function automatic void plan_extents();
    string names [6];
    names = '{"x1y1z1", "x2y1z1", "x1y2z1", "x1y1z2", "x2y2z2", "x2y3z2"};
    add(STEP_PORTS, "", PORTS_PROMPT);
    foreach (names[i]) begin
      add(STEP_CASE, names[i]);
      add_walk(names[i]);
      if (names[i] == "x1y1z1") begin
        add(STEP_WALK_START, names[i]);
      end
    end
  endfunction

  function automatic void plan_backpressure();
    add(STEP_CASE, "x2y2z2");
    add(STEP_PORTS, "", PORTS_RANDOM_BACKPRESSURE);
    add_walk("x2y2z2, random res_ready, late fills with gaps, req_ready low periods");
    add(STEP_CASE, "x1y2z1");
    add(STEP_PORTS, "", PORTS_MID_ROW_BACKPRESSURE);
    add_walk("x1y2z1, res_ready low mid-row, fills with gaps, req_ready low periods");
  endfunction

  function automatic void plan_busy();
    logic [11:0] unmapped [6];
    logic [23:0] bad_extents [4];
    unmapped = '{12'h010, 12'h014, 12'h0FC, 12'h100, 12'h800, 12'hFFC};
    bad_extents = '{24'h010100, 24'h010001, 24'h000101, 24'h000000};

    // Reset values
    add(STEP_PORTS, "", PORTS_PROMPT);
    add_read(ADDR_EXTENT, EXTENT_RESET, 1'b0, "EXTENT after reset");
    add_read(ADDR_STATUS, 0, 1'b0, "STATUS after reset");
    add_read(ADDR_DONE_COUNT, 0, 1'b0, "DONE_COUNT after reset");
    add_read(ADDR_CTRL, 0, 1'b0, "CTRL read");
    add_read(ADDR_EXTENT | 12'h3, EXTENT_RESET, 1'b0, "EXTENT read with paddr[1:0] = 3");

    // Unmapped and read-only addresses
    foreach (unmapped[i]) begin
      add_read(unmapped[i], 0, 1'b1, "unmapped read");
      add_write(unmapped[i], 32'hFFFF_FFFF, 1'b1, "unmapped write");
    end
    add_write(ADDR_STATUS, 32'h3, 1'b1, "STATUS write");
    add_write(ADDR_DONE_COUNT, 32'h00FF_FFFF, 1'b1, "DONE_COUNT write");
    add_read(ADDR_STATUS, 0, 1'b0, "STATUS after refused writes");
    add_read(ADDR_DONE_COUNT, 0, 1'b0, "DONE_COUNT after refused writes");
    add_read(ADDR_EXTENT, EXTENT_RESET, 1'b0, "EXTENT after refused writes");

    // Extent fields of zero are refused; unlisted bits are ignored
    foreach (bad_extents[i]) begin
      add_write(ADDR_EXTENT, bad_extents[i], 1'b1, "EXTENT write with a zero field");
    end
    add_read(ADDR_EXTENT, EXTENT_RESET, 1'b0, "EXTENT after refused extents");
    add_write(ADDR_EXTENT, 32'hA502_0304, 1'b0, "EXTENT write with bits 31:24 set");
    add_read(ADDR_EXTENT, 32'h0002_0304, 1'b0, "EXTENT after a write with bits 31:24 set");

    // START with ABORT is refused; ABORT and an empty CTRL write while idle do nothing
    add_write(ADDR_CTRL, CTRL_START | CTRL_ABORT, 1'b1, "START and ABORT together while idle");
    add(STEP_WAIT_CYCLES, "", 400);
    add_read(ADDR_STATUS, 0, 1'b0, "STATUS after a refused START");
    add_write(ADDR_CTRL, CTRL_ABORT, 1'b0, "ABORT while idle");
    add_write(ADDR_CTRL, 32'hFFFF_FFFC, 1'b0, "CTRL write with bits 1:0 clear");
    add(STEP_WAIT_CYCLES, "", 100);
    add_read(ADDR_STATUS, 0, 1'b0, "STATUS after ABORT while idle");

    // Writes while busy are refused and change nothing
    add(STEP_CASE, "x2y1z1");
    add(STEP_EXTENT, "x2y1z1 with writes while busy");
    add(STEP_START, "x2y1z1 with writes while busy", 1);
    add_write(ADDR_EXTENT, EXTENT_RESET, 1'b1, "EXTENT write while busy");
    add_read(ADDR_EXTENT, 24'h010102, 1'b0, "EXTENT after a write while busy");
    add_write(ADDR_EXTENT, 32'h0000_0101, 1'b1, "EXTENT write with a zero field while busy");
    add_write(ADDR_CTRL, CTRL_START, 1'b1, "START while busy");
    add_write(ADDR_CTRL, CTRL_START | CTRL_ABORT, 1'b1, "START and ABORT together while busy");
    add_write(ADDR_CTRL, 32'h0000_0000, 1'b0, "CTRL write with bits 1:0 clear while busy");
    add_read(ADDR_STATUS, 1, 1'b0, "STATUS while busy after refused writes");
    add(STEP_FINISH, "x2y1z1 with writes while busy");

    // An idle ABORT leaves the next walk alone; DONE_COUNT restarts
    add_write(ADDR_CTRL, CTRL_ABORT, 1'b0, "ABORT while idle after a walk");
    add(STEP_WAIT_CYCLES, "", 100);
    add(STEP_CASE, "x1y1z1");
    add_walk("x1y1z1 after an idle ABORT");

    // BUSY is still 1 less than 16 clk cycles after the last increment of a walk
    add(STEP_START, "x1y1z1 with BUSY read after its last beat", 1);
    add(STEP_BUSY_AFTER_LAST, "x1y1z1 with BUSY read after its last beat");
    add(STEP_FINISH, "x1y1z1 with BUSY read after its last beat");
  endfunction

  function automatic void plan_abort();
    // Mid-walk with fills outstanding: query 2, key cube 3, row 7
    add(STEP_CASE, "workload");
    add(STEP_PORTS, "", PORTS_LATE_FILLS);
    add(STEP_EXTENT, "workload aborted mid-walk");
    add(STEP_START, "workload aborted mid-walk", 1);
    add(STEP_WAIT_ROWS, "", 1, 3 * CUBE_ROWS + 7);
    add(STEP_ABORT, "workload aborted mid-walk", 1);
    add(STEP_CHECK_ABORT, "workload aborted mid-walk", 2);

    // While query cube 1 is being read out, after 37 of its beats; a second ABORT changes nothing
    add(STEP_CASE, "x2y2z2");
    add(STEP_PORTS, "", PORTS_PROMPT);
    add(STEP_HOLD_RESULTS, "", BEATS_PER_CUBE + 37);
    add(STEP_EXTENT, "x2y2z2 aborted during read-out");
    add(STEP_START, "x2y2z2 aborted during read-out", 1);
    add(STEP_WAIT_BEATS, "", BEATS_PER_CUBE + 37);
    add(STEP_WAIT_CYCLES, "", 300);
    add(STEP_ABORT, "x2y2z2 aborted during read-out", 1);
    add(STEP_WAIT_CYCLES, "", 100);
    add(STEP_ABORT, "x2y2z2 aborted twice", 1);
    add(STEP_WAIT_CYCLES, "", 100);
    add(STEP_HOLD_RESULTS, "", -1);
    add(STEP_CHECK_ABORT, "x2y2z2 aborted during read-out", 2);

    // In the last key cube of query 1: the query cube is completed
    add(STEP_START, "x2y2z2 aborted in a last key cube", 1);
    add(STEP_WAIT_ROWS, "", 1, 5 - CUBE_ROWS);
    add(STEP_ABORT, "x2y2z2 aborted in a last key cube", 1);
    add(STEP_CHECK_ABORT, "x2y2z2 aborted in a last key cube", 2);

    // While the START is still pending: the walk starts and is aborted
    add(STEP_START, "x2y2z2 aborted at its START", 0);
    add(STEP_ABORT, "x2y2z2 aborted at its START", 1);
    add(STEP_CHECK_ABORT, "x2y2z2 aborted at its START", 0);

    // A complete walk after the aborts
    add_walk("x2y2z2 after the aborts");
  endfunction

  function automatic void plan_core_reset();
    // Mid-traffic: results flowing and requests outstanding; first accesses right after the release
    add(STEP_CASE, "workload");
    add(STEP_PORTS, "", PORTS_LATE_FILLS);
    add(STEP_JUNK_IN_RESET, "", 1);
    add(STEP_EXTENT, "workload reset mid-walk");
    add(STEP_START, "workload reset mid-walk", 1);
    add(STEP_WAIT_BEATS, "", 40);
    add(STEP_WAIT_ANSWERS, "", 2000);
    add_core_reset(100);
    add(STEP_CASE, "x2y1z1");
    add(STEP_PORTS, "", PORTS_PROMPT);
    add_read(ADDR_STATUS, 0, 1'b0, "STATUS in the first access after a core reset");
    add_read(ADDR_DONE_COUNT, 0, 1'b0, "DONE_COUNT after a core reset");
    add_walk("x2y1z1 right after a core reset");

    // After a completed walk, START as the first access after the release
    add(STEP_CASE, "x1y1z1");
    add_walk("x1y1z1 before a core reset");
    add_core_reset(100);
    add(STEP_START, "x1y1z1 started in the first access after a core reset", 1);
    add(STEP_FINISH, "x1y1z1 started in the first access after a core reset");

    // 3 ns after START: the walk must not start after the reset
    add(STEP_CASE, "x1y2z1");
    add(STEP_EXTENT, "x1y2z1 reset after START");
    add(STEP_START, "x1y2z1 reset after START", 0);
    add_core_reset(12, 3000);
    add(STEP_WAIT_CYCLES, "", 2000);
    add(STEP_EXPECT_NO_WALK, "x1y2z1 reset after START");
    add_walk("x1y2z1 after the reset that followed a START");

    // START just after rst_n falls: BUSY shows whether it was cleared or held
    add(STEP_RST_LOW);
    add(STEP_START, "x1y2z1 started as a core reset begins", 0);
    add(STEP_WAIT_CYCLES, "", 90);
    add(STEP_NOTE_HELD_START, "x1y2z1 started as a core reset begins");
    add(STEP_RST_HIGH, "", 10);
    add(STEP_FINISH_IF_HELD, "x1y2z1 started as a core reset begins");

    // START in the middle of a core reset: held, and the walk runs after it
    add(STEP_WAIT_CYCLES, "", 200);
    add(STEP_RST_LOW);
    add(STEP_WAIT_CYCLES, "", 90);
    add(STEP_START, "x1y2z1 started during a core reset", 1);
    add(STEP_RST_HIGH, "", 10);
    add(STEP_FINISH, "x1y2z1 started during a core reset");

    // Reset in the middle of a fill, before any result
    add(STEP_CASE, "x2y2z2");
    add(STEP_PORTS, "", PORTS_LATE_FILLS);
    add(STEP_EXTENT, "x2y2z2 reset in a fill");
    add(STEP_START, "x2y2z2 reset in a fill", 1);
    add(STEP_WAIT_FILL, "", 4000);
    add_core_reset(20);
    add(STEP_WAIT_CYCLES, "", 200);

    // Both resets together, START between the releases: held until the core leaves reset
    add(STEP_CASE, "x1y1z2");
    add(STEP_PORTS, "", PORTS_PROMPT);
    add(STEP_EXTENT, "x1y1z2 started between the releases");
    add(STEP_RST_LOW, "", 0, 1500);
    add(STEP_PRESET_LOW, "", 0, 1500);
    add(STEP_PRESET_HIGH, "", 9);
    add(STEP_EXTENT, "x1y1z2 started between the releases");
    add(STEP_START, "x1y1z2 started between the releases", 1);
    add(STEP_RST_HIGH, "", 40);
    add(STEP_FINISH, "x1y1z2 started between the releases");
  endfunction

  function automatic void plan_apb_reset();
    // Mid-walk: the walk goes on; the first access follows the release
    add(STEP_CASE, "x2y2z2");
    add(STEP_PORTS, "", PORTS_PROMPT);
    add(STEP_EXTENT, "x2y2z2 with an APB reset mid-walk");
    add(STEP_START, "x2y2z2 with an APB reset mid-walk", 1);
    add(STEP_WAIT_ROWS, "", -1, 3 * CUBE_ROWS + 5);
    add_apb_reset(9);
    add_read(ADDR_EXTENT, EXTENT_RESET, 1'b0, "EXTENT in the first access after an APB reset");
    add_read(ADDR_STATUS, 1, 1'b0, "STATUS after an APB reset mid-walk");
    add(STEP_FINISH, "x2y2z2 with an APB reset mid-walk");

    // After a walk, with an access held through the reset; the core keeps its count
    add(STEP_CASE, "x2y1z1");
    add(STEP_EXTENT, "x2y1z1 before an APB reset");
    add(STEP_PRESET_LOW);
    add(STEP_WAIT_CYCLES, "", 5);
    add(STEP_READ_BEGIN, "EXTENT read held through an APB reset", ADDR_EXTENT, EXTENT_RESET);
    add(STEP_PRESET_HIGH, "", 10);
    add(STEP_APB_WAIT);
    add_read(ADDR_DONE_COUNT, 8, 1'b0, "DONE_COUNT after an APB reset alone");

    // The reset extent runs one query cube
    add(STEP_CASE, "x1y1z1");
    add(STEP_START, "x1y1z1 from the reset extent", 1);
    add(STEP_FINISH, "x1y1z1 from the reset extent");

    // 2 ns after START: the walk runs
    add(STEP_CASE, "x2y1z1");
    add(STEP_EXTENT, "x2y1z1 with an APB reset after START");
    add(STEP_START, "x2y1z1 with an APB reset after START", 0);
    add_apb_reset(8, 2000);
    add(STEP_FINISH, "x2y1z1 with an APB reset after START");

    // 2 ns after ABORT: the walk is aborted
    add(STEP_CASE, "x2y2z2");
    add(STEP_EXTENT, "x2y2z2 with an APB reset after ABORT");
    add(STEP_START, "x2y2z2 with an APB reset after ABORT", 1);
    add(STEP_WAIT_ROWS, "", 0, 2 * CUBE_ROWS + 3);
    add(STEP_ABORT, "x2y2z2 with an APB reset after ABORT", 0);
    add_apb_reset(8, 2000);
    add(STEP_CHECK_ABORT, "x2y2z2 with an APB reset after ABORT", 1);
    add(STEP_CASE, "x2y1z1");
    add_walk("x2y1z1 after the APB resets");
  endfunction

  function automatic void plan_arith();
    add(STEP_PORTS, "", PORTS_PROMPT);
    if (case_argument != "") begin
      add(STEP_CASE, case_argument);
      add_walk(case_argument);
    end else begin
      add(STEP_CASE, "arith");
      add_walk("arith");
      add(STEP_CASE, "underflow");
      add_walk("underflow");
    end
  endfunction

  // Step interpreter
  task automatic run_step(input step_t step);
    case (step.kind)
      STEP_CASE: begin
        load_case(step.text);
      end

      STEP_PORTS: begin
        req_ready_mode = REQ_READY_ALWAYS;
        fill_latency_min = 1;
        fill_latency_spread = 0;
        fill_gap_percent = 0;
        res_ready_mode = RES_READY_ALWAYS;
        res_hold_at = -1;
        case (step.value)
          PORTS_LATE_FILLS: begin
            fill_latency_min = 150;
            fill_latency_spread = 200;
            fill_gap_percent = 10;
          end
          PORTS_RANDOM_BACKPRESSURE: begin
            fill_latency_min = 60;
            fill_latency_spread = 200;
            fill_gap_percent = 10;
            req_ready_mode = REQ_READY_LOW_PERIODS;
            res_ready_mode = RES_READY_RANDOM;
          end
          PORTS_MID_ROW_BACKPRESSURE: begin
            fill_latency_min = 3;
            fill_latency_spread = 40;
            fill_gap_percent = 20;
            req_ready_mode = REQ_READY_LOW_PERIODS;
            res_ready_mode = RES_READY_MID_ROW;
          end
          default: begin
          end
        endcase
      end

      STEP_JUNK_IN_RESET: begin
        fill_junk_in_reset = step.value != 0;
      end

      STEP_EXTENT: begin
        apb_write(ADDR_EXTENT, {8'd0, case_extent}, 1'b0, {step.text, ": EXTENT write"});
        apb_read_check(ADDR_EXTENT, {8'd0, case_extent}, 1'b0, {step.text, ": EXTENT read back"});
      end

      STEP_START: begin
        reset_walk_expectations(step.text);
        walk_active = 1'b1;
        apb_write(ADDR_CTRL, CTRL_START, 1'b0, {step.text, ": START"});
        if (step.value != 0) begin
          apb_read_check(ADDR_STATUS, 32'h1, 1'b0, {step.text, ": STATUS read right after START"});
          apb_read_check(ADDR_DONE_COUNT, 32'h0, 1'b0, {step.text, ": DONE_COUNT read right after START"});
        end
      end

      STEP_FINISH: begin
        wait_idle(step.text, walk_cycle_limit());
        check_full_walk(step.text);
      end

      STEP_ABORT: begin
        apb_write(ADDR_CTRL, CTRL_ABORT, 1'b0, {step.text, ": ABORT"});
        if (abort_cycle < 0) begin
          abort_time = apb_last_transfer_time;
          abort_cycle = cycle;
          abort_res_index = res_index;
        end
        if (step.value != 0) begin
          apb_read_check(ADDR_STATUS, 32'h3, 1'b0, {step.text, ": STATUS read right after ABORT"});
        end
      end

      STEP_CHECK_ABORT: begin
        wait_idle(step.text, walk_cycle_limit());
        if (!saw_aborting) begin
          fail($sformatf("%s: STATUS never showed ABORTING after the ABORT", step.text));
        end
        check_abort(step.text, step.value);
      end

      STEP_EXPECT_NO_WALK: begin
        wait_idle(step.text, 4000);
        if (req_index != 0 || res_index != 0) begin
          fail($sformatf("%s: %0d requests and %0d result beats after the core reset", step.text, req_index,
                         res_index));
        end
        apb_read_check(ADDR_DONE_COUNT, 0, 1'b0, {step.text, ": DONE_COUNT"});
        apb_read_check(ADDR_STATUS, 0, 1'b0, {step.text, ": STATUS"});
      end

      STEP_WAIT_ROWS: begin
        while (k_reads_since_start() < (step.value >= 0 ? walk_rows_end[step.value] : 0) + step.extra) begin
          @(posedge clk);
        end
      end

      STEP_WAIT_BEATS: begin
        while (res_index < step.value) begin
          @(posedge clk);
        end
      end

      STEP_WAIT_ANSWERS: begin
        for (int count = 0; count < step.value && answer_request.size() == 0; count++) begin
          @(posedge clk);
        end
        note($sformatf("%0d requests outstanding and %0d result beats delivered", answer_request.size(), res_index));
      end

      STEP_WAIT_CYCLES: begin
        repeat (step.value) @(posedge clk);
      end

      STEP_HOLD_RESULTS: begin
        res_hold_at = step.value;
      end

      STEP_RST_LOW: begin
        if (step.extra > 0) begin
          #(step.extra / 1000.0);
        end else begin
          @(posedge clk);
          #(period_ns * 0.3);
        end
        rst_n = 1'b0;
      end

      STEP_RST_HIGH: begin
        repeat (step.value) @(posedge clk);
        #(period_ns * 0.55);
        rst_n = 1'b1;
      end

      STEP_PRESET_LOW: begin
        if (step.extra > 0) begin
          #(step.extra / 1000.0);
        end else begin
          @(posedge pclk);
          #(3.1);
        end
        presetn = 1'b0;
      end

      STEP_PRESET_HIGH: begin
        repeat (step.value) @(posedge pclk);
        #(4.3);
        presetn = 1'b1;
      end

      STEP_WAIT_FILL: begin
        for (int count = 0; count < step.value && !(fill_word >= 4 && fill_word <= 28); count++) begin
          @(posedge clk);
        end
        note($sformatf("fill at word %0d of a cube, %0d requests outstanding", fill_word, answer_request.size()));
      end

      STEP_NOTE_HELD_START: begin
        logic [31:0] status;
        apb_read(ADDR_STATUS, status, {step.text, ": STATUS in the core reset"});
        start_held = status[0];
        walk_active = start_held;
        note($sformatf("%s: the START was %s", step.text, start_held ? "held" : "cleared"));
      end

      STEP_FINISH_IF_HELD: begin
        wait_idle(step.text, walk_cycle_limit());
        if (start_held) begin
          check_full_walk(step.text);
        end else if (req_index != 0 || res_index != 0) begin
          fail($sformatf("%s: a walk ran after BUSY showed the START cleared", step.text));
        end
      end

      STEP_READ_BEGIN: begin
        apb_command_write = 1'b0;
        apb_command_address = step.value;
        apb_command_data = step.extra;
        apb_command_expect_error = 1'b0;
        apb_command_check_data = 1'b1;
        apb_command_label = step.text;
        apb_requested++;
      end

      STEP_APB_WAIT: begin
        wait (apb_completed == apb_requested);
      end

      STEP_READ: begin
        apb_read_check(step.value, step.extra, step.flag, step.text);
      end

      STEP_WRITE: begin
        apb_write(step.value, step.extra, step.flag, step.text);
      end

      STEP_CUBE_CYCLES: begin
        int centre;
        centre = -1;
        for (int q = 0; q < case_cubes; q++) begin
          if (walk_x[q] == 1 && walk_y[q] == 1 && walk_z[q] == 1) begin
            centre = q;
          end
        end
        if (centre <= 0) begin
          fail($sformatf("case %s has no centre query cube (1,1,1)", case_name));
        end
        cube_cycles = int'(cube_last_beat_cycle[centre] - cube_last_beat_cycle[centre - 1]);
      end

      // BUSY after the last beat of a walk. interface.rst, Registers: DONE_COUNT
      // counts the query cubes whose 128 beats have all been accepted, so the
      // core's last increment of a walk comes no earlier than the clk edge E at
      // which the consumer takes the walk's last beat; and BUSY falls no earlier
      // than 16 clk cycles after that increment (plan.rst, Crossings: the core's
      // busy stays 1 for 16 clk cycles after every increment). The core's busy is
      // therefore 1 at every instant before E + 16 clk periods.
      //
      // On the pclk side BUSY is the OR of the unacknowledged start request and
      // the core's synchronized busy (interface.rst, Registers); the start was
      // acknowledged long before the last beat. The busy passes a two-flop
      // synchronizer in pclk (plan.rst, Crossings), and the APB slave answers
      // with zero wait states (interface.rst, Registers) from a read-data
      // register that it loads at the pclk edge ending the setup phase
      // (rtl/apb_regs.sv). A read that completes at pclk edge C therefore
      // returns the core's busy as the first synchronizer flop took it at edge
      // S = C - 3 pclk periods.
      //
      // The consumer holds the last beat and takes it at the first clk edge at or
      // after S - 13.5 clk periods, so S lies 12.5 to 13.5 clk periods after E,
      // at least 2.5 periods before the earliest fall that the specification
      // allows: the read must return BUSY = 1. A core whose busy has fallen by
      // E + 12.5 clk periods reads BUSY = 0 here.
      STEP_BUSY_AFTER_LAST: begin
        realtime sample_edge;
        realtime offset;
        res_hold_at = case_beats - 1;
        while (!(res_index == case_beats - 1 && res_valid === 1'b1)) begin
          @(posedge clk);
        end
        @(posedge pclk);
        sample_edge = $realtime + 2.0 * PCLK_PERIOD_NS;
        res_release_time = sample_edge - 13.5 * period_ns;
        @(posedge pclk);
        @(posedge pclk);
        // The master starts the setup phase after the next pclk edge, S + 1 period,
        // loads the read data at S + 2 periods and completes at C = S + 3 periods.
        #(APB_DRIVE_NS);
        apb_command_write = 1'b0;
        apb_command_address = ADDR_STATUS;
        apb_command_data = '0;
        apb_command_expect_error = 1'b0;
        apb_command_check_data = 1'b0;
        apb_command_label = {step.text, ": STATUS after the last beat"};
        apb_requested++;
        wait (apb_completed == apb_requested);
        if (apb_last_transfer_time < sample_edge + 3.0 * PCLK_PERIOD_NS - 0.001 ||
            apb_last_transfer_time > sample_edge + 3.0 * PCLK_PERIOD_NS + 0.001) begin
          fail($sformatf("%s: STATUS read completed at %0.3f ns, not 3 pclk periods after %0.3f ns", step.text,
                         apb_last_transfer_time, sample_edge));
        end
        if (res_index != case_beats) begin
          fail($sformatf("%s: the last beat was not taken before the STATUS read", step.text));
        end
        offset = (sample_edge - res_accept_time) / period_ns;
        if (offset < 12.5 - 0.01 || offset > 13.5 + 0.01) begin
          fail($sformatf("%s: last beat taken %0.2f clk periods before the sampling pclk edge, 12.5 to 13.5 intended",
                         step.text, offset));
        end
        if (apb_result_data !== 32'h1) begin
          fail($sformatf("%s: STATUS reads %08h with the core's busy sampled %0.2f clk cycles after the last beat; BUSY falls no earlier than 16 clk cycles after the last increment",
                         step.text, apb_result_data, offset));
        end else begin
          note($sformatf("%s: STATUS reads BUSY = 1 with the core's busy sampled %0.2f clk cycles after the last beat",
                         step.text, offset));
        end
        res_hold_at = -1;
        res_release_time = 0.0;
      end

      STEP_WALK_START: begin
        check_walk_start(step.text);
      end

      default: begin
        fail("unknown test step");
      end
    endcase
  endtask

  // Main sequence
  initial begin
    string test_name;
    real watchdog_us;
    step_t step;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("case=%s", case_argument)) begin
      case_argument = "";
    end
    case (test_name)
      "workload": plan_workload();
      "extents": plan_extents();
      "backpressure": plan_backpressure();
      "busy": plan_busy();
      "abort": plan_abort();
      "core_reset": plan_core_reset();
      "apb_reset": plan_apb_reset();
      "arith": plan_arith();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    watchdog_us = (test_name == "workload") ? 400.0 : 200.0;
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
      end
    join_none

    // Both resets from time zero, released apart
    repeat (3) @(posedge pclk);
    #(2.9);
    presetn = 1'b1;
    repeat (8) @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b1;
    repeat (4) @(posedge pclk);

    while (steps.size() > 0) begin
      step = steps.pop_front();
      run_step(step);
    end

    // Figures
    if (cube_cycles >= 0) begin
      $display("FIGURE cube_cycles %0d", cube_cycles);
      $display("FIGURE array_width %0d", SHIPPED_ARRAY_WIDTH);
    end
    if (handoff_rows > 0) begin
      $display("FIGURE handoff_cycles %0d", handoff_max);
    end
    if (!bench_failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
