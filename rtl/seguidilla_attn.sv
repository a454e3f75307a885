// Seguidilla-ATTN top level: sliding-tile attention engine.
// The walker requests Q, K and V cubes through the fill unit into the query buffer and the two
// rings; the sequencer issues rows through the QK array, softmax and PV array into the output
// buffer, and the normalizer sends the finished rows to the result port. This module holds
// the reset tree, the clock gates of the five gated units and the wiring between the units.
module seguidilla_attn #(
  parameter int ARRAY_WIDTH = seguidilla_pkg::ARRAY_WIDTH_DEFAULT,
  parameter int SCAN_CHAINS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pclk,
  input  logic                   presetn,
  output logic                   req_valid,
  input  logic                   req_ready,
  output logic [31:0]            req_data,
  input  logic                   fill_valid,
  output logic                   fill_ready,
  input  logic [255:0]           fill_data,
  output logic                   res_valid,
  input  logic                   res_ready,
  output logic [127:0]           res_data,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Reset tree
  logic core_rst_sync;
  logic port_hold;
  logic rst_walker;
  logic rst_seq;
  logic rst_fill;
  logic rst_ring_k;
  logic rst_ring_v;
  logic rst_qbuf;
  logic rst_qk;
  logic rst_softmax;
  logic rst_pv;
  logic rst_obuf;
  logic rst_norm;
  logic rst_result;
  logic rst_cdc;
  logic prst;

  // Gated clocks
  logic walker_clk;
  logic qk_clk;
  logic softmax_clk;
  logic pv_clk;
  logic norm_clk;
  logic walker_clock_enable;
  logic qk_clock_enable;
  logic softmax_clock_enable;
  logic pv_clock_enable;
  logic norm_clock_enable;

  // Crossings
  logic        start_req;
  logic        abort_req;
  logic        rst_flag_ack;
  logic [23:0] cfg_extent;
  logic        start_ack;
  logic        abort_ack;
  logic        core_rst_flag;
  logic        core_busy;
  logic        core_aborting;
  logic [23:0] done_count_gray;

  // Walk control
  logic        walk_start;
  logic [23:0] walk_extent;
  logic        walk_abort;
  logic        walk_command_pending;
  logic        walk_busy;
  logic        walk_aborting;
  logic        walker_busy;
  logic        aborting;
  logic        query_delivered;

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
  logic        cube_done;
  logic [4:0]  cube_done_slot;
  logic        qhalf_done;
  logic        qhalf_done_half;
  logic        seq_idle;
  logic        parity;

  // Requests and fills
  logic         rq_valid;
  logic         rq_ready;
  logic [31:0]  rq_word;
  logic [4:0]   rq_slot;
  logic         rq_qhalf;
  logic         fill_done;
  logic [1:0]   fill_done_kind;
  logic [4:0]   fill_done_slot;
  logic         fill_done_qhalf;
  logic         fill_idle;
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

  // Ring and query-buffer reads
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
  logic         k_data_valid;
  logic [255:0] k_data;
  logic [13:0]  k_data_tag;
  logic         k_rd_pending;
  logic         v_data_valid;
  logic [255:0] v_data;
  logic [13:0]  v_data_tag;
  logic         v_rd_pending;
  logic         q_data_valid;
  logic [255:0] q_data;

  // Score, softmax and PV
  logic         score_valid;
  logic [31:0]  score;
  logic [13:0]  score_tag;
  logic         qk_busy;
  logic         p_valid;
  logic [127:0] p_vec;
  logic [7:0]   p_delta;
  logic         p_first;
  logic [3:0]   p_row;
  logic         softmax_busy;
  logic [3:0]   l_rd_row;
  logic [31:0]  l_rd_data;
  logic         o_rd_valid;
  logic [7:0]   o_rd_addr;
  logic [127:0] obuf_rd_data;
  logic         o_wr_valid;
  logic [7:0]   o_wr_addr;
  logic [127:0] o_wr_data;
  logic         row_finished;
  logic         pv_busy;

  // Normalizer and result port
  logic [5:0]   norm_rows_read;
  logic         nm_rd_req;
  logic [7:0]   nm_rd_addr;
  logic         nm_rd_grant;
  logic         beat_credit;
  logic         beat_reserve;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         normalizer_idle;
  logic         norm_idle;
  logic         norm_busy;
  logic         result_idle;

  // Core reset synchronizer
  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_out   (core_rst_sync)
  );

  // Port hold, first reset-tree stage
  // It closes the ports one edge before any logic behind them is reset.
  always_ff @(posedge clk) begin
    port_hold <= core_rst_sync;
  end

  // Unit resets, one register per unit
  always_ff @(posedge clk) begin
    rst_walker <= port_hold;
    rst_seq <= port_hold;
    rst_fill <= port_hold;
    rst_ring_k <= port_hold;
    rst_ring_v <= port_hold;
    rst_qbuf <= port_hold;
    rst_qk <= port_hold;
    rst_softmax <= port_hold;
    rst_pv <= port_hold;
    rst_obuf <= port_hold;
    rst_norm <= port_hold;
    rst_result <= port_hold;
    rst_cdc <= port_hold;
  end

  // APB reset synchronizer
  reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_out   (prst)
  );

  // Clock enables
  // Registered on the free-running clock one cycle ahead of the work; each gate also opens
  // while its unit is in reset, so that the synchronous reset sees clock edges.
  always_ff @(posedge clk) begin
    if (rst_walker) begin
      walker_clock_enable <= 1'b0;
    end else begin
      walker_clock_enable <= walker_busy | walk_command_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_qk) begin
      qk_clock_enable <= 1'b0;
    end else begin
      qk_clock_enable <= k_rd_pending | qk_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_softmax) begin
      softmax_clock_enable <= 1'b0;
    end else begin
      softmax_clock_enable <= qk_busy | softmax_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_pv) begin
      pv_clock_enable <= 1'b0;
    end else begin
      pv_clock_enable <= v_rd_pending | softmax_busy | pv_busy;
    end
  end

  // The normalizer also takes walk_start, which follows walk_command_pending by one cycle.
  always_ff @(posedge clk) begin
    if (rst_norm) begin
      norm_clock_enable <= 1'b0;
    end else begin
      norm_clock_enable <= pv_busy | norm_busy | walk_command_pending;
    end
  end

  // Clock gates
  clock_gate u_walker_clock_gate (
    .clk         (clk),
    .enable      (walker_clock_enable | rst_walker),
    .test_enable (scan_en),
    .gclk        (walker_clk)
  );

  clock_gate u_qk_clock_gate (
    .clk         (clk),
    .enable      (qk_clock_enable | rst_qk),
    .test_enable (scan_en),
    .gclk        (qk_clk)
  );

  clock_gate u_softmax_clock_gate (
    .clk         (clk),
    .enable      (softmax_clock_enable | rst_softmax),
    .test_enable (scan_en),
    .gclk        (softmax_clk)
  );

  clock_gate u_pv_clock_gate (
    .clk         (clk),
    .enable      (pv_clock_enable | rst_pv),
    .test_enable (scan_en),
    .gclk        (pv_clk)
  );

  clock_gate u_norm_clock_gate (
    .clk         (clk),
    .enable      (norm_clock_enable | rst_norm),
    .test_enable (scan_en),
    .gclk        (norm_clk)
  );

  // APB registers
  apb_regs u_apb_regs (
    .pclk                  (pclk),
    .prst                  (prst),
    .psel                  (apb_psel),
    .penable               (apb_penable),
    .pwrite                (apb_pwrite),
    .paddr                 (apb_paddr),
    .pwdata                (apb_pwdata),
    .prdata                (apb_prdata),
    .pready                (apb_pready),
    .pslverr               (apb_pslverr),
    .start_req             (start_req),
    .abort_req             (abort_req),
    .rst_flag_ack          (rst_flag_ack),
    .cfg_extent            (cfg_extent),
    .start_ack_async       (start_ack),
    .abort_ack_async       (abort_ack),
    .core_rst_flag_async   (core_rst_flag),
    .busy_async            (core_busy),
    .aborting_async        (core_aborting),
    .done_count_gray_async (done_count_gray)
  );

  // Core side of the crossings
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
    .busy_out             (core_busy),
    .aborting_out         (core_aborting),
    .done_count_gray      (done_count_gray)
  );

  // Walker
  assign norm_idle = normalizer_idle & result_idle;

  walker u_walker (
    .clk             (walker_clk),
    .rst             (rst_walker),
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

  // Sequencer
  sequencer #(
    .ARRAY_WIDTH (ARRAY_WIDTH)
  ) u_sequencer (
    .clk             (clk),
    .rst             (rst_seq),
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

  // Fill unit
  fill_unit u_fill (
    .clk             (clk),
    .rst             (rst_fill),
    .test_enable     (scan_en),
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

  // K ring
  ring u_k_ring (
    .clk           (clk),
    .rst           (rst_ring_k),
    .test_enable   (scan_en),
    .rd_valid      (k_rd_valid),
    .rd_slot       (k_rd_slot),
    .rd_word       (k_rd_word),
    .rd_tag        (k_rd_tag),
    .rd_data_valid (k_data_valid),
    .rd_data       (k_data),
    .rd_data_tag   (k_data_tag),
    .rd_pending    (k_rd_pending),
    .wr_valid      (k_wr_valid),
    .wr_ready      (k_wr_ready),
    .wr_slot       (k_wr_slot),
    .wr_word       (k_wr_word),
    .wr_data       (k_wr_data)
  );

  // V ring
  ring u_v_ring (
    .clk           (clk),
    .rst           (rst_ring_v),
    .test_enable   (scan_en),
    .rd_valid      (v_rd_valid),
    .rd_slot       (v_rd_slot),
    .rd_word       (v_rd_word),
    .rd_tag        (v_rd_tag),
    .rd_data_valid (v_data_valid),
    .rd_data       (v_data),
    .rd_data_tag   (v_data_tag),
    .rd_pending    (v_rd_pending),
    .wr_valid      (v_wr_valid),
    .wr_ready      (v_wr_ready),
    .wr_slot       (v_wr_slot),
    .wr_word       (v_wr_word),
    .wr_data       (v_wr_data)
  );

  // Query buffer
  query_buffer u_query_buffer (
    .clk           (clk),
    .rst           (rst_qbuf),
    .test_enable   (scan_en),
    .rd_valid      (q_rd_valid),
    .rd_addr       (q_rd_addr),
    .rd_data_valid (q_data_valid),
    .rd_data       (q_data),
    .wr_valid      (q_wr_valid),
    .wr_ready      (q_wr_ready),
    .wr_addr       (q_wr_addr),
    .wr_data       (q_wr_data)
  );

  // QK array
  qk_array #(
    .ARRAY_WIDTH (ARRAY_WIDTH)
  ) u_qk_array (
    .clk         (qk_clk),
    .rst         (rst_qk),
    .k_valid     (k_data_valid),
    .k_data      (k_data),
    .k_tag       (k_data_tag),
    .q_valid     (q_data_valid),
    .q_data      (q_data),
    .score_valid (score_valid),
    .score       (score),
    .score_tag   (score_tag),
    .busy        (qk_busy)
  );

  // Softmax
  softmax u_softmax (
    .clk         (softmax_clk),
    .rst         (rst_softmax),
    .score_valid (score_valid),
    .score       (score),
    .score_tag   (score_tag),
    .p_valid     (p_valid),
    .p_vec       (p_vec),
    .p_delta     (p_delta),
    .p_first     (p_first),
    .p_row       (p_row),
    .l_rd_row    (l_rd_row),
    .l_rd_data   (l_rd_data),
    .busy        (softmax_busy)
  );

  // PV array
  pv_array #(
    .ARRAY_WIDTH (ARRAY_WIDTH)
  ) u_pv_array (
    .clk          (pv_clk),
    .rst          (rst_pv),
    .p_valid      (p_valid),
    .p_vec        (p_vec),
    .p_delta      (p_delta),
    .p_first      (p_first),
    .p_row        (p_row),
    .v_valid      (v_data_valid),
    .v_data       (v_data),
    .v_tag        (v_data_tag),
    .o_rd_valid   (o_rd_valid),
    .o_rd_addr    (o_rd_addr),
    .o_rd_data    (obuf_rd_data),
    .o_wr_valid   (o_wr_valid),
    .o_wr_addr    (o_wr_addr),
    .o_wr_data    (o_wr_data),
    .row_finished (row_finished),
    .busy         (pv_busy)
  );

  // Output buffer
  out_buffer u_out_buffer (
    .clk         (clk),
    .rst         (rst_obuf),
    .test_enable (scan_en),
    .parity      (parity),
    .pv_rd_valid (o_rd_valid),
    .pv_rd_addr  (o_rd_addr),
    .rd_data     (obuf_rd_data),
    .pv_wr_valid (o_wr_valid),
    .pv_wr_addr  (o_wr_addr),
    .pv_wr_data  (o_wr_data),
    .nm_rd_req   (nm_rd_req),
    .nm_rd_addr  (nm_rd_addr),
    .nm_rd_grant (nm_rd_grant)
  );

  // Normalizer
  normalizer u_normalizer (
    .clk          (norm_clk),
    .rst          (rst_norm),
    .walk_start   (walk_start),
    .row_finished (row_finished),
    .rows_read    (norm_rows_read),
    .l_rd_row     (l_rd_row),
    .l_rd_data    (l_rd_data),
    .nm_rd_req    (nm_rd_req),
    .nm_rd_addr   (nm_rd_addr),
    .nm_rd_grant  (nm_rd_grant),
    .rd_data      (obuf_rd_data),
    .beat_credit  (beat_credit),
    .beat_reserve (beat_reserve),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .idle         (normalizer_idle),
    .busy         (norm_busy)
  );

  // Result port
  result_port u_result_port (
    .clk             (clk),
    .rst             (rst_result),
    .test_enable     (scan_en),
    .port_hold       (port_hold),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_reserve    (beat_reserve),
    .beat_credit     (beat_credit),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data),
    .query_delivered (query_delivered),
    .idle            (result_idle)
  );

  // Scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
