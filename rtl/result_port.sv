// Result port: a FIFO of result beats whose head is the res_valid / res_data register.
// The normalizer reserves a beat before it reads the beat's first word, so the credit count
// covers both stored beats and beats still in the divider pipeline. port_hold clears
// res_valid at the next edge while the core enters reset; a transfer in the cycle before
// that edge still counts on both sides.
module result_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         port_hold,
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic         beat_reserve,
  output logic         beat_credit,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,
  output logic         query_delivered,
  output logic         idle
);

  // Four beats: the output register and three buffer entries
  localparam int DEPTH = 4;
  localparam int BUFFER_DEPTH = DEPTH - 1;
  localparam int POINTER_BITS = 2;
  localparam int COUNT_BITS = 3;
  localparam logic [POINTER_BITS-1:0] POINTER_LAST = POINTER_BITS'(BUFFER_DEPTH - 1);

  // Transfer at the port
  logic accept;

  assign accept = res_valid && res_ready;

  // Buffer behind the output register
  // Packed: each entry has a clock of its own, which a memory write port could not have
  logic [BUFFER_DEPTH-1:0][127:0] buffer_data;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0]   buffer_count;
  logic                    buffer_empty;
  logic                    output_load;
  logic                    pop;
  logic                    push;

  assign buffer_empty = (buffer_count == '0);
  assign output_load = !res_valid || accept;
  assign pop = output_load && !buffer_empty;

  // An arriving beat goes straight to the output register when nothing is ahead of it
  assign push = beat_valid && !(output_load && buffer_empty);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
      write_pointer <= '0;
      buffer_count <= '0;
    end else begin
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_LAST) ? '0 : read_pointer + 1'b1;
      end
      if (push) begin
        write_pointer <= (write_pointer == POINTER_LAST) ? '0 : write_pointer + 1'b1;
      end
      buffer_count <= buffer_count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // Entry clock gates
  // push depends on res_ready, a port input of this cycle that comes too late for a gate's
  // enable. Each entry's gate opens on the registered terms of a push to it, and the entry
  // keeps its hold multiplexer for the rest.
  for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : g_entry
    gated_register #(
      .WIDTH (128)
    ) u_entry (
      .clk         (clk),
      .enable      (beat_valid && (write_pointer == POINTER_BITS'(entry))),
      .test_enable (test_enable),
      .d           (push ? beat_data : buffer_data[entry]),
      .q           (buffer_data[entry])
    );
  end

  // Output register
  always_ff @(posedge clk) begin
    if (rst || port_hold) begin
      res_valid <= 1'b0;
    end else if (output_load) begin
      res_valid <= !buffer_empty || beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      res_data <= buffer_empty ? beat_data : buffer_data[read_pointer];
    end
  end

  // Credits: free entries not yet reserved
  logic [COUNT_BITS-1:0] credits;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= COUNT_BITS'(DEPTH);
    end else begin
      credits <= credits + COUNT_BITS'(accept) - COUNT_BITS'(beat_reserve);
    end
  end

  assign beat_credit = (credits != '0);
  assign idle = (credits == COUNT_BITS'(DEPTH));

  // Completed query cubes: 128 beats each
  logic [6:0] delivered_beats;

  always_ff @(posedge clk) begin
    if (rst) begin
      delivered_beats <= 7'd0;
      query_delivered <= 1'b0;
    end else begin
      if (accept) begin
        delivered_beats <= delivered_beats + 7'd1;
      end
      query_delivered <= accept && (delivered_beats == 7'd127);
    end
  end

endmodule
