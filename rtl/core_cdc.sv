// Core side of the clock-domain crossings.
// START and ABORT arrive as four-phase request levels, are accepted once, turned into
// walk_start and walk_abort pulses and acknowledged. The core-in-reset flag is set by the
// core reset and cleared by the pclk acknowledge; requests are ignored until that handshake
// has returned to zero. The count of delivered query cubes goes to pclk in Gray code.
module core_cdc (
  input  logic        clk,
  input  logic        rst,
  input  logic        start_req_async,
  input  logic        abort_req_async,
  input  logic        rst_flag_ack_async,
  input  logic [23:0] cfg_extent_async,
  output logic        start_ack,
  output logic        abort_ack,
  output logic        core_rst_flag,
  output logic        walk_start,
  output logic [23:0] walk_extent,
  output logic        walk_abort,
  output logic        walk_command_pending,
  input  logic        walk_busy,
  input  logic        walk_aborting,
  input  logic        query_delivered,
  output logic        busy_out,
  output logic        aborting_out,
  output logic [23:0] done_count_gray
);

  logic        start_req_sync;
  logic        abort_req_sync;
  logic        rst_flag_ack_sync;
  logic        requests_open;
  logic        start_accept;
  logic        abort_accept;
  logic        start_pending;
  logic        abort_pending;
  logic [4:0]  delivery_hold;
  logic [23:0] done_count;

  // Request synchronizers
  sync_bit #(
    .WIDTH (3)
  ) u_sync_request (
    .clk (clk),
    .d   ({start_req_async, abort_req_async, rst_flag_ack_async}),
    .q   ({start_req_sync, abort_req_sync, rst_flag_ack_sync})
  );

  // Core-in-reset flag
  always_ff @(posedge clk) begin
    if (rst) begin
      core_rst_flag <= 1'b1;
    end else if (rst_flag_ack_sync) begin
      core_rst_flag <= 1'b0;
    end
  end

  // Requests count only after the flag handshake has fully returned to zero.
  assign requests_open = ~core_rst_flag & ~rst_flag_ack_sync;

  // Start handshake
  assign start_accept = start_req_sync & ~start_ack & ~start_pending & ~walk_start & ~walk_busy & requests_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_pending <= 1'b0;
      walk_start <= 1'b0;
    end else begin
      start_pending <= start_accept;
      walk_start <= start_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start_ack <= 1'b0;
    end else if (start_pending) begin
      start_ack <= 1'b1;
    end else if (!start_req_sync) begin
      start_ack <= 1'b0;
    end
  end

  // Extent capture
  // The pclk register cannot change while its start request is up.
  always_ff @(posedge clk) begin
    if (start_pending) begin
      walk_extent <= cfg_extent_async;
    end
  end

  // Abort handshake
  assign abort_accept = abort_req_sync & ~abort_ack & ~abort_pending & requests_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      abort_pending <= 1'b0;
      walk_abort <= 1'b0;
    end else begin
      abort_pending <= abort_accept;
      walk_abort <= abort_pending & (walk_busy | walk_start);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      abort_ack <= 1'b0;
    end else if (abort_pending) begin
      abort_ack <= 1'b1;
    end else if (!abort_req_sync) begin
      abort_ack <= 1'b0;
    end
  end

  // Walker clock enable
  assign walk_command_pending = start_pending | abort_pending;

  // Hold after a delivery
  // Busy stays up for 16 cycles after the count changes, longer than a pclk period, so a
  // pclk read of BUSY = 0 always follows the final count.
  always_ff @(posedge clk) begin
    if (rst) begin
      delivery_hold <= 5'd0;
    end else if (query_delivered) begin
      delivery_hold <= 5'd16;
    end else if (delivery_hold != 5'd0) begin
      delivery_hold <= delivery_hold - 5'd1;
    end
  end

  // Status to pclk
  // Busy rises with start_ack, so pclk never sees the acknowledge without busy. Aborting,
  // once set, holds until the cycle after busy has fallen, so pclk never sees busy without it.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy_out <= 1'b0;
      aborting_out <= 1'b0;
    end else begin
      busy_out <= walk_busy | walk_start | start_pending | start_ack | (delivery_hold != 5'd0);
      aborting_out <= walk_aborting | walk_abort | (aborting_out & busy_out);
    end
  end

  // Delivered query cubes
  // At a reset the count clears one cycle after the flag is set, so pclk holds its copy
  // before any bit of the jump can reach it.
  always_ff @(posedge clk) begin
    if ((rst && core_rst_flag) || walk_start) begin
      done_count <= 24'd0;
    end else if (!rst && query_delivered) begin
      done_count <= done_count + 24'd1;
    end
  end

  always_ff @(posedge clk) begin
    done_count_gray <= done_count ^ (done_count >> 1);
  end

endmodule
