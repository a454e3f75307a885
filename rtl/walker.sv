// Window walker: visits the query cubes in serpentine order and keeps, for the
// current query, a map from the 27 window offsets to ring slots. While the
// current query's key-cube descriptors go to the sequencer in key order, the
// next query's map is built: cubes that stay keep their slot, entering cubes
// get a free slot and are requested (Q cube first, then K and V per cube).
// A slot is released after the last V read of a cube that leaves the window,
// and everything is released when the walk ends or an abort has drained.
module walker (
  input  logic        clk,
  input  logic        rst,
  input  logic        walk_start,
  input  logic [23:0] walk_extent,
  input  logic        walk_abort,
  output logic        walk_busy,
  output logic        walk_aborting,
  output logic        busy,
  output logic        kc_valid,
  input  logic        kc_ready,
  output logic [4:0]  kc_slot,
  output logic        kc_first,
  output logic        kc_last,
  output logic        kc_qhalf,
  output logic        kc_walk_first,
  output logic [31:0] slot_ready,
  output logic [1:0]  qhalf_ready,
  output logic        aborting,
  input  logic        cube_done,
  input  logic [4:0]  cube_done_slot,
  input  logic        qhalf_done,
  input  logic        qhalf_done_half,
  input  logic        seq_idle,
  output logic        rq_valid,
  input  logic        rq_ready,
  output logic [31:0] rq_word,
  output logic [4:0]  rq_slot,
  output logic        rq_qhalf,
  input  logic        fill_done,
  input  logic [1:0]  fill_done_kind,
  input  logic [4:0]  fill_done_slot,
  input  logic        fill_done_qhalf,
  input  logic        fill_idle,
  input  logic        norm_idle
);

  localparam logic [1:0] KIND_QUERY = 2'd0;
  localparam logic [1:0] KIND_KEY = 2'd1;
  localparam logic [1:0] KIND_VALUE = 2'd2;

  typedef enum logic [3:0] {
    PREFETCH_IDLE,
    PREFETCH_LOAD,
    PREFETCH_QUERY,
    PREFETCH_QUERY_SEND,
    PREFETCH_SCAN,
    PREFETCH_ACT,
    PREFETCH_KEY_SEND,
    PREFETCH_VALUE_SEND,
    PREFETCH_DONE
  } prefetch_state_t;

  typedef enum logic [1:0] {
    DESCRIPTOR_IDLE,
    DESCRIPTOR_SCAN,
    DESCRIPTOR_OFFER,
    DESCRIPTOR_DONE
  } descriptor_state_t;

  // Walk control
  logic        finishing;
  logic [1:0]  settle;
  logic [7:0]  x_max;
  logic [7:0]  y_max;
  logic [7:0]  z_max;
  logic        start_event;
  logic        abort_event;
  logic        end_event;
  logic        finish_event;
  logic        query_switch;

  // Query after the next one
  logic        ahead_valid;
  logic [7:0]  ahead_x;
  logic [7:0]  ahead_y;
  logic [7:0]  ahead_z;
  logic        ahead_x_up;
  logic        ahead_y_up;
  logic [7:0]  step_x;
  logic [7:0]  step_y;
  logic [7:0]  step_z;
  logic        step_x_up;
  logic        step_y_up;
  logic        step_valid;
  logic [1:0]  step_axis;
  logic        step_up;

  // Next query: prefetch target
  logic        next_valid;
  logic [7:0]  next_x;
  logic [7:0]  next_y;
  logic [7:0]  next_z;
  logic        next_first;
  logic        next_last;
  logic [1:0]  next_in_axis;
  logic        next_in_up;
  logic [1:0]  next_out_axis;
  logic        next_out_up;
  logic        next_half;
  logic [2:0]  next_low;
  logic [2:0]  next_high;
  logic [4:0]  next_delta;
  logic [4:1]  next_delta_upper;
  logic [4:0]  step_delta;
  logic        advance_next;

  // Current query: descriptors
  logic        current_valid;
  logic        current_first;
  logic        current_last;
  logic [1:0]  current_in_axis;
  logic        current_in_up;
  logic [1:0]  current_out_axis;
  logic        current_out_up;
  logic        current_half;
  logic [2:0]  current_low;
  logic [2:0]  current_high;
  logic [4:0]  current_final;

  // Window slot maps
  logic [4:0]  map_current [27];
  logic [4:0]  map_next [27];

  // Slot and query-half tables
  logic [31:0] slot_free;
  logic [31:0] key_filled;
  logic [31:0] value_filled;
  logic [1:0]  last_bank;
  logic [1:0]  query_busy;
  logic [1:0]  query_filled;
  logic        allocate_found;
  logic [4:0]  allocate_slot;
  logic        allocate;
  logic        kc_release;
  logic [3:0]  release_order;
  logic [1:0]  release_write;
  logic [1:0]  release_read;
  logic        release_slot;

  // Prefetch scan
  prefetch_state_t prefetch_state;
  logic        prefetch_restart;
  logic        prefetch_advance;
  logic [1:0]  prefetch_pass;
  logic [1:0]  prefetch_offset_x;
  logic [1:0]  prefetch_offset_y;
  logic [1:0]  prefetch_offset_z;
  logic [4:0]  prefetch_index;
  logic        prefetch_at_end;
  logic        prefetch_in_volume;
  logic [1:0]  prefetch_group;
  logic        prefetch_entered;
  logic        prefetch_include;
  logic [4:0]  candidate_index;
  logic [4:0]  candidate_source;
  logic        candidate_entered;
  logic        candidate_end;
  logic [7:0]  candidate_x;
  logic [7:0]  candidate_y;
  logic [7:0]  candidate_z;

  // Descriptor scan
  descriptor_state_t descriptor_state;
  logic        descriptor_restart;
  logic        descriptor_advance;
  logic [1:0]  descriptor_pass;
  logic [1:0]  descriptor_offset_x;
  logic [1:0]  descriptor_offset_y;
  logic [1:0]  descriptor_offset_z;
  logic [4:0]  descriptor_index;
  logic        descriptor_in_volume;
  logic [1:0]  descriptor_group;
  logic        descriptor_include;
  logic [4:0]  emitted;

  // Cubes in a window: product of the per-axis counts
  function automatic logic [4:0] window_size(input logic [2:0] low, input logic [2:0] high);
    logic [1:0] count [3];
    for (int axis = 0; axis < 3; axis++) begin
      count[axis] = 2'd1 + 2'(low[axis]) + 2'(high[axis]);
    end
    return 5'(count[0] * count[1] * count[2]);
  endfunction

  // Window index change for a step: 1, 3 or 9, negative for a step down
  function automatic logic [4:0] index_delta(input logic [1:0] axis, input logic up);
    logic [4:0] magnitude;
    magnitude = (axis == 2'd0) ? 5'd1 : ((axis == 2'd1) ? 5'd3 : 5'd9);
    return up ? magnitude : 5'd0 - magnitude;
  endfunction

  // Every index change is odd, so bit 0 of the next query's change is not stored
  assign step_delta = index_delta(next_out_axis, next_out_up);
  assign next_delta = {next_delta_upper, 1'b1};

  // Cube coordinate at offset 0, 1, 2 (-1, 0, +1)
  function automatic logic [7:0] offset_coordinate(input logic [7:0] position, input logic [1:0] offset);
    case (offset)
      2'd0: return position - 8'd1;
      2'd2: return position + 8'd1;
      default: return position;
    endcase
  endfunction

  // Walk events
  assign start_event = walk_start && !walk_busy;
  assign abort_event = walk_abort && walk_busy && !aborting;
  assign query_switch = walk_busy && !aborting && next_valid && (prefetch_state == PREFETCH_DONE) && (!current_valid || (descriptor_state == DESCRIPTOR_DONE));
  assign end_event = walk_busy && !finishing && current_valid && (descriptor_state == DESCRIPTOR_DONE) && !next_valid;
  assign finish_event = finishing && (settle == 2'd0) && seq_idle && fill_idle && norm_idle;

  assign busy = walk_busy;
  assign walk_aborting = aborting;

  // Walk control
  // The idle inputs are registers that may not yet show a descriptor or
  // request handed over at the last edge, so they are read two cycles later.
  always_ff @(posedge clk) begin
    if (rst || finish_event) begin
      walk_busy <= 1'b0;
      aborting <= 1'b0;
      finishing <= 1'b0;
      settle <= 2'd0;
    end else if (start_event) begin
      walk_busy <= 1'b1;
    end else if (abort_event || end_event) begin
      aborting <= aborting || abort_event;
      finishing <= 1'b1;
      settle <= 2'd2;
    end else if (settle != 2'd0) begin
      settle <= settle - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_event) begin
      x_max <= walk_extent[7:0] - 8'd1;
      y_max <= walk_extent[15:8] - 8'd1;
      z_max <= walk_extent[23:16] - 8'd1;
    end
  end

  // Serpentine step of the query after next
  walker_stepper u_stepper (
    .x          (ahead_x),
    .y          (ahead_y),
    .z          (ahead_z),
    .x_up       (ahead_x_up),
    .y_up       (ahead_y_up),
    .x_max      (x_max),
    .y_max      (y_max),
    .z_max      (z_max),
    .next_x     (step_x),
    .next_y     (step_y),
    .next_z     (step_z),
    .next_x_up  (step_x_up),
    .next_y_up  (step_y_up),
    .step_valid (step_valid),
    .step_axis  (step_axis),
    .step_up    (step_up)
  );

  // Query records: the one after next becomes the next, the next the current
  assign advance_next = (prefetch_state == PREFETCH_LOAD) || (query_switch && ahead_valid);

  always_ff @(posedge clk) begin
    if (rst || finish_event || abort_event) begin
      ahead_valid <= 1'b0;
      next_valid <= 1'b0;
      current_valid <= 1'b0;
    end else if (start_event) begin
      ahead_valid <= 1'b1;
    end else begin
      if (advance_next) begin
        ahead_valid <= step_valid;
        next_valid <= 1'b1;
      end else if (query_switch) begin
        next_valid <= 1'b0;
      end
      if (query_switch) begin
        current_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_event) begin
      ahead_x <= 8'd0;
      ahead_y <= 8'd0;
      ahead_z <= 8'd0;
      ahead_x_up <= 1'b1;
      ahead_y_up <= 1'b1;
    end else if (advance_next) begin
      ahead_x <= step_x;
      ahead_y <= step_y;
      ahead_z <= step_z;
      ahead_x_up <= step_x_up;
      ahead_y_up <= step_y_up;
    end
  end

  always_ff @(posedge clk) begin
    if (advance_next) begin
      next_x <= ahead_x;
      next_y <= ahead_y;
      next_z <= ahead_z;
      next_low <= {ahead_z != 8'd0, ahead_y != 8'd0, ahead_x != 8'd0};
      next_high <= {ahead_z != z_max, ahead_y != y_max, ahead_x != x_max};
      next_first <= !next_valid;
      next_in_axis <= next_out_axis;
      next_in_up <= next_out_up;
      next_delta_upper <= step_delta[4:1];
      next_out_axis <= step_axis;
      next_out_up <= step_up;
      next_last <= !step_valid;
      next_half <= next_valid && !next_half;
    end
  end

  always_ff @(posedge clk) begin
    if (query_switch) begin
      current_first <= next_first;
      current_last <= next_last;
      current_in_axis <= next_in_axis;
      current_in_up <= next_in_up;
      current_out_axis <= next_out_axis;
      current_out_up <= next_out_up;
      current_half <= next_half;
      current_low <= next_low;
      current_high <= next_high;
      current_final <= window_size(next_low, next_high) - 5'd1;
      for (int entry = 0; entry < 27; entry++) begin
        map_current[entry] <= map_next[entry];
      end
    end
  end

  // Prefetch scan of the next query in its key order
  walker_scan_pointer u_prefetch_pointer (
    .clk      (clk),
    .restart  (prefetch_restart),
    .advance  (prefetch_advance),
    .pass     (prefetch_pass),
    .offset_x (prefetch_offset_x),
    .offset_y (prefetch_offset_y),
    .offset_z (prefetch_offset_z),
    .index    (prefetch_index),
    .at_end   (prefetch_at_end)
  );

  walker_offset_class u_prefetch_class (
    .offset_x    (prefetch_offset_x),
    .offset_y    (prefetch_offset_y),
    .offset_z    (prefetch_offset_z),
    .low_in_volume  (next_low),
    .high_in_volume (next_high),
    .first       (next_first),
    .last        (next_last),
    .in_axis     (next_in_axis),
    .in_up       (next_in_up),
    .out_axis    (next_out_axis),
    .out_up      (next_out_up),
    .in_volume      (prefetch_in_volume),
    .group       (prefetch_group),
    .entered     (prefetch_entered)
  );

  assign prefetch_include = prefetch_in_volume && (prefetch_group == prefetch_pass);
  assign prefetch_restart = prefetch_state != PREFETCH_SCAN && prefetch_state != PREFETCH_ACT && prefetch_state != PREFETCH_KEY_SEND && prefetch_state != PREFETCH_VALUE_SEND;
  assign prefetch_advance = prefetch_state == PREFETCH_SCAN;
  assign allocate = (prefetch_state == PREFETCH_ACT) && candidate_entered && allocate_found;

  walker_slot_allocator u_allocator (
    .clk       (clk),
    .rst       (rst),
    .slot_free (slot_free),
    .last_bank (last_bank),
    .found     (allocate_found),
    .slot      (allocate_slot)
  );

  always_ff @(posedge clk) begin
    if (rst || finish_event || abort_event) begin
      prefetch_state <= PREFETCH_IDLE;
    end else if (start_event) begin
      prefetch_state <= PREFETCH_LOAD;
    end else begin
      case (prefetch_state)
        PREFETCH_LOAD: begin
          prefetch_state <= PREFETCH_QUERY;
        end
        PREFETCH_QUERY: begin
          if (!query_busy[next_half]) begin
            prefetch_state <= PREFETCH_QUERY_SEND;
          end
        end
        PREFETCH_QUERY_SEND: begin
          if (rq_ready) begin
            prefetch_state <= PREFETCH_SCAN;
          end
        end
        PREFETCH_SCAN: begin
          if (prefetch_include) begin
            prefetch_state <= PREFETCH_ACT;
          end else if (prefetch_at_end) begin
            prefetch_state <= PREFETCH_DONE;
          end
        end
        PREFETCH_ACT: begin
          if (candidate_entered) begin
            if (allocate_found) begin
              prefetch_state <= PREFETCH_KEY_SEND;
            end
          end else if (candidate_end) begin
            prefetch_state <= PREFETCH_DONE;
          end else begin
            prefetch_state <= PREFETCH_SCAN;
          end
        end
        PREFETCH_KEY_SEND: begin
          if (rq_ready) begin
            prefetch_state <= PREFETCH_VALUE_SEND;
          end
        end
        PREFETCH_VALUE_SEND: begin
          if (rq_ready && candidate_end) begin
            prefetch_state <= PREFETCH_DONE;
          end else if (rq_ready) begin
            prefetch_state <= PREFETCH_SCAN;
          end
        end
        PREFETCH_DONE: begin
          if (query_switch && ahead_valid) begin
            prefetch_state <= PREFETCH_QUERY;
          end else if (query_switch) begin
            prefetch_state <= PREFETCH_IDLE;
          end
        end
        default: begin
          prefetch_state <= PREFETCH_IDLE;
        end
      endcase
    end
  end

  // Candidate offset
  always_ff @(posedge clk) begin
    if (prefetch_state == PREFETCH_SCAN) begin
      candidate_index <= prefetch_index;
      candidate_source <= prefetch_index + next_delta;
      candidate_entered <= prefetch_entered;
      candidate_end <= prefetch_at_end;
      candidate_x <= offset_coordinate(next_x, prefetch_offset_x);
      candidate_y <= offset_coordinate(next_y, prefetch_offset_y);
      candidate_z <= offset_coordinate(next_z, prefetch_offset_z);
    end
  end

  // Next map: a slot for an entering cube, the current slot for a staying one
  always_ff @(posedge clk) begin
    if (prefetch_state == PREFETCH_ACT) begin
      if (!candidate_entered) begin
        map_next[candidate_index] <= map_current[candidate_source];
      end else if (allocate_found) begin
        map_next[candidate_index] <= allocate_slot;
      end
    end
  end

  // Request register
  always_ff @(posedge clk) begin
    if (rst || finish_event || abort_event) begin
      rq_valid <= 1'b0;
    end else begin
      case (prefetch_state)
        PREFETCH_QUERY: begin
          rq_valid <= !query_busy[next_half];
        end
        PREFETCH_QUERY_SEND: begin
          rq_valid <= !rq_ready;
        end
        PREFETCH_ACT: begin
          rq_valid <= allocate;
        end
        PREFETCH_VALUE_SEND: begin
          rq_valid <= !rq_ready;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (prefetch_state)
      PREFETCH_QUERY: begin
        rq_word <= {6'd0, KIND_QUERY, next_z, next_y, next_x};
        rq_qhalf <= next_half;
      end
      PREFETCH_ACT: begin
        rq_word <= {6'd0, KIND_KEY, candidate_z, candidate_y, candidate_x};
        rq_slot <= allocate_slot;
      end
      PREFETCH_KEY_SEND: begin
        if (rq_ready) begin
          rq_word[25:24] <= KIND_VALUE;
        end
      end
      default: begin
      end
    endcase
  end

  // Descriptor scan of the current query in key order
  walker_scan_pointer u_descriptor_pointer (
    .clk      (clk),
    .restart  (descriptor_restart),
    .advance  (descriptor_advance),
    .pass     (descriptor_pass),
    .offset_x (descriptor_offset_x),
    .offset_y (descriptor_offset_y),
    .offset_z (descriptor_offset_z),
    .index    (descriptor_index),
    .at_end   ()
  );

  walker_offset_class u_descriptor_class (
    .offset_x    (descriptor_offset_x),
    .offset_y    (descriptor_offset_y),
    .offset_z    (descriptor_offset_z),
    .low_in_volume  (current_low),
    .high_in_volume (current_high),
    .first       (current_first),
    .last        (current_last),
    .in_axis     (current_in_axis),
    .in_up       (current_in_up),
    .out_axis    (current_out_axis),
    .out_up      (current_out_up),
    .in_volume      (descriptor_in_volume),
    .group       (descriptor_group),
    .entered     ()
  );

  assign descriptor_include = descriptor_in_volume && (descriptor_group == descriptor_pass);
  assign descriptor_restart = query_switch;
  assign descriptor_advance = descriptor_state == DESCRIPTOR_SCAN;

  always_ff @(posedge clk) begin
    if (rst || finish_event || abort_event) begin
      descriptor_state <= DESCRIPTOR_IDLE;
      kc_valid <= 1'b0;
    end else if (query_switch) begin
      descriptor_state <= DESCRIPTOR_SCAN;
    end else begin
      case (descriptor_state)
        DESCRIPTOR_SCAN: begin
          if (descriptor_include) begin
            descriptor_state <= DESCRIPTOR_OFFER;
            kc_valid <= 1'b1;
          end
        end
        DESCRIPTOR_OFFER: begin
          if (kc_ready && kc_last) begin
            descriptor_state <= DESCRIPTOR_DONE;
          end else if (kc_ready) begin
            descriptor_state <= DESCRIPTOR_SCAN;
          end
          if (kc_ready) begin
            kc_valid <= 1'b0;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (query_switch) begin
      emitted <= 5'd0;
    end else if (kc_valid && kc_ready) begin
      emitted <= emitted + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if ((descriptor_state == DESCRIPTOR_SCAN) && descriptor_include) begin
      kc_slot <= map_current[descriptor_index];
      kc_first <= emitted == 5'd0;
      kc_last <= emitted == current_final;
      kc_qhalf <= current_half;
      kc_walk_first <= current_first;
      kc_release <= descriptor_group == 2'd0;
    end
  end

  // Release bits of the descriptors in the sequencer, oldest first
  // The same cube may still be in the sequencer for the previous query when its
  // leaving descriptor is handed over, so the release bit travels with the
  // descriptor order and meets cube_done in the same order. At most three
  // descriptors are there: one waiting, one issuing rows and one finishing its
  // V reads.
  assign release_slot = cube_done && release_order[release_read];

  always_ff @(posedge clk) begin
    if (rst || finish_event) begin
      release_write <= 2'd0;
      release_read <= 2'd0;
    end else begin
      if (kc_valid && kc_ready) begin
        release_write <= release_write + 2'd1;
      end
      if (cube_done) begin
        release_read <= release_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (kc_valid && kc_ready) begin
      release_order[release_write] <= kc_release;
    end
  end

  // Slot table
  always_ff @(posedge clk) begin
    if (rst || finish_event) begin
      slot_free <= '1;
      key_filled <= '0;
      value_filled <= '0;
    end else begin
      for (int slot = 0; slot < 32; slot++) begin
        if (release_slot && (cube_done_slot == 5'(slot))) begin
          slot_free[slot] <= 1'b1;
          key_filled[slot] <= 1'b0;
          value_filled[slot] <= 1'b0;
        end else begin
          if (allocate && (allocate_slot == 5'(slot))) begin
            slot_free[slot] <= 1'b0;
          end
          if (fill_done && (fill_done_kind == KIND_KEY) && (fill_done_slot == 5'(slot))) begin
            key_filled[slot] <= 1'b1;
          end
          if (fill_done && (fill_done_kind == KIND_VALUE) && (fill_done_slot == 5'(slot))) begin
            value_filled[slot] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start_event) begin
      last_bank <= 2'd3;
    end else if (allocate) begin
      last_bank <= allocate_slot[1:0];
    end
  end

  assign slot_ready = key_filled & value_filled;

  // Query-buffer halves
  always_ff @(posedge clk) begin
    if (rst || finish_event) begin
      query_busy <= '0;
      query_filled <= '0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (qhalf_done && (qhalf_done_half == 1'(half))) begin
          query_busy[half] <= 1'b0;
          query_filled[half] <= 1'b0;
        end else begin
          if ((prefetch_state == PREFETCH_QUERY) && (next_half == 1'(half))) begin
            query_busy[half] <= 1'b1;
          end
          if (fill_done && (fill_done_kind == KIND_QUERY) && (fill_done_qhalf == 1'(half))) begin
            query_filled[half] <= 1'b1;
          end
        end
      end
    end
  end

  assign qhalf_ready = query_filled;

endmodule
