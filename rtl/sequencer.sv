// Row sequencer: takes key-cube descriptors from the walker and issues, for
// each of the cube's 16 query rows, the K ring reads of the row (32 words,
// each once per slice), the two query-buffer reads of the row's Q words, and
// V_START cycles later the V ring reads of the row. A row starts only in a
// cycle in which parity is 0 (K word 0 then sits in the issue register while
// parity is 1), so rows of one cube, and cubes whose slots are filled, follow
// each other without a gap. Rows of a first key cube (except in the walk's
// first query) wait until the normalizer has read the same row of the
// previous query.
module sequencer
  import seguidilla_pkg::*;
#(
  parameter int ARRAY_WIDTH = 32
) (
  input  logic        clk,
  input  logic        rst,
  output logic        parity,
  input  logic        kc_valid,
  output logic        kc_ready,
  input  logic [4:0]  kc_slot,
  input  logic        kc_first,
  input  logic        kc_last,
  input  logic        kc_qhalf,
  input  logic        kc_walk_first,
  input  logic [31:0] slot_ready,
  input  logic [1:0]  qhalf_ready,
  input  logic        aborting,
  output logic        cube_done,
  output logic [4:0]  cube_done_slot,
  output logic        qhalf_done,
  output logic        qhalf_done_half,
  output logic        idle,
  input  logic [5:0]  norm_rows_read,
  input  logic        walk_start,
  output logic        k_rd_valid,
  output logic [4:0]  k_rd_slot,
  output logic [4:0]  k_rd_word,
  output logic [13:0] k_rd_tag,
  output logic        v_rd_valid,
  output logic [4:0]  v_rd_slot,
  output logic [4:0]  v_rd_word,
  output logic [13:0] v_rd_tag,
  output logic        q_rd_valid,
  output logic [5:0]  q_rd_addr
);

  localparam int SLICES = slices(ARRAY_WIDTH);
  localparam int ROW_READS = CUBE_WORDS * SLICES;
  localparam int COUNT_BITS = $clog2(ROW_READS);
  localparam int V_START = v_offset(ARRAY_WIDTH);

  // Cycles after the last V read until the PV array has written the row:
  // the ring latency plus a margin for the PV pipeline.
  localparam int DRAIN_CYCLES = RING_LATENCY + 32;

  // Descriptor waiting to start
  logic        next_valid;
  logic        next_ready;
  logic [4:0]  next_slot;
  logic        next_first;
  logic        next_last;
  logic        next_qhalf;
  logic        next_walk_first;

  // Key cube with rows left to issue
  logic        current_valid;
  logic [4:0]  current_slot;
  logic        current_first;
  logic        current_last;
  logic        current_qhalf;
  logic        current_walk_first;
  logic [3:0]  current_row;

  // Row start
  logic        issue_slot;
  logic        k_row_end;
  logic        gate_open;
  logic        current_gated;
  logic        next_gated;
  logic        continue_row;
  logic        start_cube;
  logic        row_start;
  logic [4:0]  start_slot;
  logic        start_first;
  logic        start_last;
  logic        start_qhalf;
  logic        start_walk_first;
  logic [3:0]  start_row;

  // K and Q issue
  logic [COUNT_BITS-1:0] k_count;
  logic [3:0]  k_row;
  logic        k_first;
  logic        k_last;
  logic        k_query_load;
  logic        k_slice;

  // Rows waiting for their V phase, oldest in entry 0
  logic [1:0]  pending_valid;
  logic [6:0]  pending_delay [2];
  logic [4:0]  pending_slot [2];
  logic [3:0]  pending_row [2];
  logic        pending_first [2];
  logic        pending_last [2];
  logic [1:0]  pending_valid_next;
  logic [6:0]  pending_delay_next [2];
  logic [4:0]  pending_slot_next [2];
  logic [3:0]  pending_row_next [2];
  logic        pending_first_next [2];
  logic        pending_last_next [2];
  logic        v_start;

  // V issue
  logic [COUNT_BITS-1:0] v_count;
  logic [3:0]  v_row;
  logic        v_first;
  logic        v_last;
  logic        v_slice;
  logic        v_row_end;

  // Normalizer gating and drain
  logic [5:0]  rows_read;
  logic [5:0]  first_rows_issued;
  logic [5:0]  drain_count;

  // Parity
  always_ff @(posedge clk) begin
    if (rst) begin
      parity <= 1'b0;
    end else begin
      parity <= !parity;
    end
  end

  // Row start decision
  assign k_row_end = k_rd_valid && (k_count == COUNT_BITS'(ROW_READS - 1));
  assign issue_slot = !parity && (!k_rd_valid || k_row_end);
  assign gate_open = rows_read != first_rows_issued;
  assign current_gated = current_first && !current_walk_first && !gate_open;
  assign next_gated = next_first && !next_walk_first && !gate_open;
  assign continue_row = current_valid && !current_gated && !(aborting && !current_last);
  assign start_cube = !current_valid && next_valid && next_ready && !next_gated && !aborting;
  assign row_start = issue_slot && (continue_row || start_cube);

  assign start_slot = start_cube ? next_slot : current_slot;
  assign start_first = start_cube ? next_first : current_first;
  assign start_last = start_cube ? next_last : current_last;
  assign start_qhalf = start_cube ? next_qhalf : current_qhalf;
  assign start_walk_first = start_cube ? next_walk_first : current_walk_first;
  assign start_row = start_cube ? 4'd0 : current_row;

  // Descriptor register
  // While aborting, descriptors are taken and dropped.
  assign kc_ready = !next_valid || aborting;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
      next_ready <= 1'b0;
    end else begin
      if (aborting) begin
        next_valid <= 1'b0;
      end else if (row_start && start_cube) begin
        next_valid <= 1'b0;
      end else if (kc_valid && !next_valid) begin
        next_valid <= 1'b1;
      end
      next_ready <= next_valid && slot_ready[next_slot] && qhalf_ready[next_qhalf];
    end
  end

  always_ff @(posedge clk) begin
    if (kc_valid && !next_valid) begin
      next_slot <= kc_slot;
      next_first <= kc_first;
      next_last <= kc_last;
      next_qhalf <= kc_qhalf;
      next_walk_first <= kc_walk_first;
    end
  end

  // Current key cube
  // An abort ends the current cube unless it is the last of its query.
  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
    end else if (row_start) begin
      current_valid <= start_row != 4'd15;
    end else if (aborting && !current_last) begin
      current_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (row_start) begin
      current_row <= start_row + 4'd1;
    end
    if (row_start && start_cube) begin
      current_slot <= next_slot;
      current_first <= next_first;
      current_last <= next_last;
      current_qhalf <= next_qhalf;
      current_walk_first <= next_walk_first;
    end
  end

  // Gating counters
  always_ff @(posedge clk) begin
    if (rst || walk_start) begin
      rows_read <= '0;
      first_rows_issued <= '0;
    end else begin
      rows_read <= norm_rows_read;
      if (row_start && start_first && !start_walk_first) begin
        first_rows_issued <= first_rows_issued + 6'd1;
      end
    end
  end

  // K and Q issue registers
  // The query-buffer reads go with the first slice of K words 0 and 1.
  always_ff @(posedge clk) begin
    if (rst) begin
      k_rd_valid <= 1'b0;
      k_query_load <= 1'b0;
      q_rd_valid <= 1'b0;
      qhalf_done <= 1'b0;
    end else begin
      if (row_start) begin
        k_rd_valid <= 1'b1;
        k_query_load <= 1'b1;
        q_rd_valid <= 1'b1;
      end else if (k_rd_valid && !k_row_end) begin
        k_query_load <= k_count == COUNT_BITS'(SLICES - 1);
        q_rd_valid <= k_count == COUNT_BITS'(SLICES - 1);
      end else begin
        k_rd_valid <= 1'b0;
        k_query_load <= 1'b0;
        q_rd_valid <= 1'b0;
      end
      qhalf_done <= k_rd_valid && (k_count == COUNT_BITS'(SLICES - 1)) && k_last && (k_row == 4'd15);
    end
  end

  always_ff @(posedge clk) begin
    if (row_start) begin
      k_count <= '0;
      k_rd_slot <= start_slot;
      k_row <= start_row;
      k_first <= start_first;
      k_last <= start_last;
      q_rd_addr <= {start_qhalf, start_row, 1'b0};
    end else if (k_rd_valid) begin
      k_count <= k_count + 1'b1;
      q_rd_addr[0] <= 1'b1;
    end
    qhalf_done_half <= q_rd_addr[5];
  end

  assign k_rd_word = k_count[COUNT_BITS-1 -: 5];
  assign k_slice = (SLICES == 2) ? k_count[0] : 1'b0;
  assign k_rd_tag = {k_first, k_last, k_row, k_rd_word, k_slice, k_query_load, 1'b0};

  // Rows waiting for their V phase
  // A row's V phase starts V_START cycles after its K phase. Rows are at least
  // ROW_READS cycles apart and V_START < 2 * ROW_READS, so two entries suffice.
  assign v_start = pending_valid[0] && (pending_delay[0] == 7'd0);

  always_comb begin
    if (v_start) begin
      pending_valid_next = {1'b0, pending_valid[1]};
      pending_delay_next[0] = pending_delay[1] - 7'd1;
      pending_slot_next[0] = pending_slot[1];
      pending_row_next[0] = pending_row[1];
      pending_first_next[0] = pending_first[1];
      pending_last_next[0] = pending_last[1];
    end else begin
      pending_valid_next = pending_valid;
      pending_delay_next[0] = pending_delay[0] - 7'd1;
      pending_slot_next[0] = pending_slot[0];
      pending_row_next[0] = pending_row[0];
      pending_first_next[0] = pending_first[0];
      pending_last_next[0] = pending_last[0];
    end
    pending_delay_next[1] = pending_delay[1] - 7'd1;
    pending_slot_next[1] = pending_slot[1];
    pending_row_next[1] = pending_row[1];
    pending_first_next[1] = pending_first[1];
    pending_last_next[1] = pending_last[1];

    // New row
    if (row_start) begin
      if (!pending_valid_next[0]) begin
        pending_valid_next[0] = 1'b1;
        pending_delay_next[0] = 7'(V_START - 1);
        pending_slot_next[0] = start_slot;
        pending_row_next[0] = start_row;
        pending_first_next[0] = start_first;
        pending_last_next[0] = start_last;
      end else begin
        pending_valid_next[1] = 1'b1;
        pending_delay_next[1] = 7'(V_START - 1);
        pending_slot_next[1] = start_slot;
        pending_row_next[1] = start_row;
        pending_first_next[1] = start_first;
        pending_last_next[1] = start_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= '0;
    end else begin
      pending_valid <= pending_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      pending_delay[entry] <= pending_delay_next[entry];
      pending_slot[entry] <= pending_slot_next[entry];
      pending_row[entry] <= pending_row_next[entry];
      pending_first[entry] <= pending_first_next[entry];
      pending_last[entry] <= pending_last_next[entry];
    end
  end

  // V issue registers
  assign v_row_end = v_rd_valid && (v_count == COUNT_BITS'(ROW_READS - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      v_rd_valid <= 1'b0;
      cube_done <= 1'b0;
    end else begin
      if (v_start) begin
        v_rd_valid <= 1'b1;
      end else if (v_row_end) begin
        v_rd_valid <= 1'b0;
      end
      cube_done <= v_rd_valid && (v_count == COUNT_BITS'(ROW_READS - 2)) && (v_row == 4'd15);
    end
  end

  always_ff @(posedge clk) begin
    if (v_start) begin
      v_count <= '0;
      v_rd_slot <= pending_slot[0];
      v_row <= pending_row[0];
      v_first <= pending_first[0];
      v_last <= pending_last[0];
    end else if (v_rd_valid) begin
      v_count <= v_count + 1'b1;
    end
    cube_done_slot <= v_rd_slot;
  end

  assign v_rd_word = v_count[COUNT_BITS-1 -: 5];
  assign v_slice = (SLICES == 2) ? v_count[0] : 1'b0;
  assign v_rd_tag = {v_first, v_last, v_row, v_rd_word, v_slice, 2'b00};

  // Idle: nothing held, nothing issued that may still reach the PV array
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_count <= '0;
      idle <= 1'b1;
    end else begin
      if (v_rd_valid) begin
        drain_count <= 6'(DRAIN_CYCLES);
      end else if (drain_count != 6'd0) begin
        drain_count <= drain_count - 6'd1;
      end
      idle <= !next_valid && !current_valid && !k_rd_valid && !pending_valid[0] && !v_rd_valid && (drain_count == 6'd0);
    end
  end

endmodule
