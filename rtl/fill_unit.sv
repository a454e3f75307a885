// Request and fill port. Requests from the walker go out through the request
// port register, and each request's destination (K or V slot, or query-buffer
// half) enters a FIFO of up to eight outstanding requests. Fill words land in
// an input register at the pins and are routed, in request order and with a
// word counter, into a two-entry buffer whose head drives the write port of
// the K ring, the V ring or the query buffer. A request is reported done once
// the macro has taken its last word; while aborting, fill words are dropped.
module fill_unit (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         port_hold,
  input  logic         rq_valid,
  output logic         rq_ready,
  input  logic [31:0]  rq_word,
  input  logic [4:0]   rq_slot,
  input  logic         rq_qhalf,
  input  logic         aborting,
  output logic         req_valid,
  input  logic         req_ready,
  output logic [31:0]  req_data,
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [255:0] fill_data,
  output logic         k_wr_valid,
  input  logic         k_wr_ready,
  output logic [4:0]   k_wr_slot,
  output logic [4:0]   k_wr_word,
  output logic [255:0] k_wr_data,
  output logic         v_wr_valid,
  input  logic         v_wr_ready,
  output logic [4:0]   v_wr_slot,
  output logic [4:0]   v_wr_word,
  output logic [255:0] v_wr_data,
  output logic         q_wr_valid,
  input  logic         q_wr_ready,
  output logic [5:0]   q_wr_addr,
  output logic [255:0] q_wr_data,
  output logic         fill_done,
  output logic [1:0]   fill_done_kind,
  output logic [4:0]   fill_done_slot,
  output logic         fill_done_qhalf,
  output logic         fill_idle
);

  localparam logic [1:0] KIND_QUERY = 2'd0;
  localparam logic [1:0] KIND_KEY = 2'd1;
  localparam logic [1:0] KIND_VALUE = 2'd2;

  // Destination FIFO
  logic [1:0]   destination_kind [8];
  logic [4:0]   destination_slot [8];
  logic [2:0]   destination_write;
  logic [2:0]   destination_read;
  logic [3:0]   outstanding;
  logic         request_take;
  logic         request_sent;
  logic         request_finished;

  // Input register and routing
  logic         input_valid;
  logic [255:0] input_data;
  logic         fill_accept;
  logic [4:0]   word_count;
  logic [1:0]   route_kind;
  logic [4:0]   route_slot;
  logic         route_last;

  // Write buffer, head in entry 0
  logic [1:0]   buffer_count;
  // Entries are packed vectors: each entry has a clock of its own, which a memory
  // array's write ports could not have.
  logic [1:0][2:0]   buffer_target;
  logic [1:0][4:0]   buffer_slot;
  logic [1:0][4:0]   buffer_word;
  logic [1:0]        buffer_last;
  logic [1:0][255:0] buffer_data;
  logic [2:0]   route_target;       // one-hot: 0 K ring, 1 V ring, 2 query buffer
  logic         buffer_push;
  logic         buffer_pop;
  logic [1:0]   buffer_count_next;
  logic         entry_shift;
  logic         entry0_load;
  logic         entry1_load;

  // Completion per target (0 K ring, 1 V ring, 2 query buffer)
  logic [2:0]   last_written;
  logic [2:0]   last_committed;
  logic [4:0]   done_slot [3];
  logic [2:0]   write_ready;
  logic [2:0]   done_pick;

  // Request port
  // rq_ready comes from registers only; a request every other cycle is plenty.
  // port_hold closes the port registers one edge before the reset reaches the
  // logic behind them, and a transfer counts whenever valid and ready are both 1.
  assign rq_ready = !req_valid && (outstanding != 4'd8);
  assign request_take = rq_valid && rq_ready;
  assign request_sent = req_valid && req_ready;

  always_ff @(posedge clk) begin
    if (port_hold) begin
      req_valid <= 1'b0;
    end else if (request_take) begin
      req_valid <= 1'b1;
    end else if (request_sent) begin
      req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_take) begin
      req_data <= rq_word;
    end
  end

  // Destination FIFO
  always_ff @(posedge clk) begin
    if (rst) begin
      destination_write <= '0;
      destination_read <= '0;
      outstanding <= '0;
    end else begin
      if (request_take) begin
        destination_write <= destination_write + 3'd1;
      end
      if (request_finished) begin
        destination_read <= destination_read + 3'd1;
      end
      outstanding <= outstanding + 4'(request_take) - 4'(request_finished);
    end
  end

  always_ff @(posedge clk) begin
    if (request_take) begin
      destination_kind[destination_write] <= rq_word[25:24];
      destination_slot[destination_write] <= (rq_word[25:24] == KIND_QUERY) ? {4'd0, rq_qhalf} : rq_slot;
    end
  end

  // Fill input register at the pins
  assign fill_accept = fill_valid && fill_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= fill_accept;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= fill_data;
  end

  // Routing of the input word to the oldest outstanding request
  assign route_kind = destination_kind[destination_read];
  assign route_slot = destination_slot[destination_read];
  assign route_last = word_count == 5'd31;
  assign route_target = {route_kind == KIND_QUERY, route_kind == KIND_VALUE, route_kind == KIND_KEY};
  assign request_finished = input_valid && route_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_count <= '0;
    end else if (input_valid) begin
      word_count <= word_count + 5'd1;
    end
  end

  // Write buffer
  // Words routed while aborting are dropped.
  assign write_ready = {q_wr_ready, v_wr_ready, k_wr_ready};
  assign buffer_push = input_valid && !aborting;
  assign buffer_pop = (buffer_count != 2'd0) && |(buffer_target[0] & write_ready);
  assign buffer_count_next = buffer_count + 2'(buffer_push) - 2'(buffer_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_count <= '0;
    end else begin
      buffer_count <= buffer_count_next;
    end
  end

  // Entry clock gates
  // Each entry loads on a few cycles of each fill, so each is clocked only then.
  assign entry_shift = buffer_pop && (buffer_count == 2'd2);
  assign entry0_load = entry_shift || (buffer_push && (buffer_pop || (buffer_count == 2'd0)));
  assign entry1_load = buffer_push && (buffer_count_next == 2'd2);

  gated_register #(
    .WIDTH (270)
  ) u_entry0 (
    .clk         (clk),
    .enable      (entry0_load),
    .test_enable (test_enable),
    .d           (entry_shift ? {buffer_data[1], buffer_target[1], buffer_slot[1], buffer_word[1], buffer_last[1]}
                              : {input_data, route_target, route_slot, word_count, route_last}),
    .q           ({buffer_data[0], buffer_target[0], buffer_slot[0], buffer_word[0], buffer_last[0]})
  );

  gated_register #(
    .WIDTH (270)
  ) u_entry1 (
    .clk         (clk),
    .enable      (entry1_load),
    .test_enable (test_enable),
    .d           ({input_data, route_target, route_slot, word_count, route_last}),
    .q           ({buffer_data[1], buffer_target[1], buffer_slot[1], buffer_word[1], buffer_last[1]})
  );

  // Fill ready
  // With no write taken from now on, the buffer must still hold the word in the
  // input register and one more accepted at the next edge.
  always_ff @(posedge clk) begin
    if (port_hold) begin
      fill_ready <= 1'b0;
    end else begin
      fill_ready <= (3'(buffer_count_next) + 3'(fill_accept)) <= 3'd1;
    end
  end

  // Write ports
  // Only entry 0 with a valid target drives a port; an empty buffer keeps the
  // target of its last word, so the valid bits are qualified by the count.
  assign k_wr_valid = (buffer_count != 2'd0) && buffer_target[0][0];
  assign v_wr_valid = (buffer_count != 2'd0) && buffer_target[0][1];
  assign q_wr_valid = (buffer_count != 2'd0) && buffer_target[0][2];
  assign k_wr_slot = buffer_slot[0];
  assign k_wr_word = buffer_word[0];
  assign k_wr_data = buffer_data[0];
  assign v_wr_slot = buffer_slot[0];
  assign v_wr_word = buffer_word[0];
  assign v_wr_data = buffer_data[0];
  assign q_wr_addr = {buffer_slot[0][0], buffer_word[0]};
  assign q_wr_data = buffer_data[0];

  // Completion
  // The write port takes the last word into its write register; the macro has
  // it once that port shows ready again, and only then is the request done.
  always_comb begin
    done_pick = '0;
    if (last_committed[0]) begin
      done_pick[0] = 1'b1;
    end else if (last_committed[1]) begin
      done_pick[1] = 1'b1;
    end else if (last_committed[2]) begin
      done_pick[2] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || aborting) begin
      last_written <= '0;
      last_committed <= '0;
      fill_done <= 1'b0;
    end else begin
      for (int kind = 0; kind < 3; kind++) begin
        if (buffer_pop && buffer_last[0] && buffer_target[0][kind]) begin
          last_written[kind] <= 1'b1;
        end else if (last_written[kind] && write_ready[kind]) begin
          last_written[kind] <= 1'b0;
        end
        if (last_written[kind] && write_ready[kind]) begin
          last_committed[kind] <= 1'b1;
        end else if (done_pick[kind]) begin
          last_committed[kind] <= 1'b0;
        end
      end
      fill_done <= |last_committed;
    end
  end

  always_ff @(posedge clk) begin
    for (int kind = 0; kind < 3; kind++) begin
      if (buffer_pop && buffer_last[0] && buffer_target[0][kind]) begin
        done_slot[kind] <= buffer_slot[0];
      end
    end
    fill_done_kind <= done_pick[2] ? KIND_QUERY : (done_pick[1] ? KIND_VALUE : KIND_KEY);
    fill_done_slot <= done_pick[1] ? done_slot[1] : done_slot[0];
    fill_done_qhalf <= done_slot[2][0];
  end

  // Idle: nothing outstanding, nothing buffered, nothing to report
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_idle <= 1'b1;
    end else begin
      fill_idle <= (outstanding == 4'd0) && !input_valid && (buffer_count == 2'd0) && (last_written == 3'd0) && (last_committed == 3'd0);
    end
  end

endmodule
