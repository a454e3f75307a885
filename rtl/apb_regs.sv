// APB register block and the pclk side of the clock-domain crossings.
// Read data and the error response are registered in the cycle before the completing edge,
// so every transfer has zero wait states once the domain is out of reset. START and ABORT
// become four-phase request levels to the core; core status and the Gray-coded count of
// delivered query cubes return through two-flop synchronizers.
module apb_regs (
  input  logic        pclk,
  input  logic        prst,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        start_req,
  output logic        abort_req,
  output logic        rst_flag_ack,
  output logic [23:0] cfg_extent,
  input  logic        start_ack_async,
  input  logic        abort_ack_async,
  input  logic        core_rst_flag_async,
  input  logic        busy_async,
  input  logic        aborting_async,
  input  logic [23:0] done_count_gray_async
);

  localparam logic [9:0] ADDR_CTRL = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_EXTENT = 10'h002;
  localparam logic [9:0] ADDR_DONE_COUNT = 10'h003;
  localparam logic [23:0] EXTENT_RESET = 24'h010101;

  logic        start_ack_sync;
  logic        abort_ack_sync;
  logic        core_rst_flag_sync;
  logic        busy_sync;
  logic        aborting_sync;
  logic [23:0] done_count_gray_sync;
  logic        abort_pending;
  logic        start_ack_seen;
  logic        abort_ack_seen;
  logic        core_busy_seen;
  logic        core_aborting_seen;
  logic        flag_rise;
  logic        start_handshake;
  logic        abort_handshake;
  logic        status_busy;
  logic        status_aborting;
  logic        done_count_hold;
  logic [23:0] done_count;
  logic        select_ctrl;
  logic        select_status;
  logic        select_extent;
  logic        select_done_count;
  logic        extent_field_zero;
  logic        write_error;
  logic        read_error;
  logic [31:0] read_data;
  logic        capture;
  logic        write_accept;
  logic        start_write;
  logic        abort_write;
  logic        extent_write;

  // Core status synchronizers
  sync_bit #(
    .WIDTH (5)
  ) u_sync_status (
    .clk (pclk),
    .d   ({start_ack_async, abort_ack_async, core_rst_flag_async, busy_async, aborting_async}),
    .q   ({start_ack_sync, abort_ack_sync, core_rst_flag_sync, busy_sync, aborting_sync})
  );

  // Done count synchronizer
  sync_bit #(
    .WIDTH (24)
  ) u_sync_done_count (
    .clk (pclk),
    .d   (done_count_gray_async),
    .q   (done_count_gray_sync)
  );

  // Core reset flag acknowledge
  always_ff @(posedge pclk) begin
    if (prst) begin
      rst_flag_ack <= 1'b0;
    end else begin
      rst_flag_ack <= core_rst_flag_sync;
    end
  end

  // Requests pending when the core enters reset are dropped in the first cycle the flag is seen.
  assign flag_rise = core_rst_flag_sync & ~rst_flag_ack;

  // Core state as seen from pclk
  // Held at the reset values while the core is in reset: acknowledges that the reset has
  // cleared may still be on their way, and the count jumps back to 0.
  assign start_ack_seen = start_ack_sync & ~core_rst_flag_sync;
  assign abort_ack_seen = abort_ack_sync & ~core_rst_flag_sync;
  assign core_busy_seen = busy_sync & ~core_rst_flag_sync;
  assign core_aborting_seen = aborting_sync & ~core_rst_flag_sync;

  // Status
  assign start_handshake = start_req | start_ack_seen;
  assign abort_handshake = abort_pending | abort_req | abort_ack_seen;
  assign status_busy = start_handshake | abort_handshake | core_busy_seen;
  assign status_aborting = status_busy & (abort_handshake | core_aborting_seen);

  // Gray to binary
  always_comb begin
    for (int i = 0; i < 24; i++) begin
      done_count[i] = ^(done_count_gray_sync >> i);
    end
  end

  // The core clears its count at a start and at a reset; both jumps happen while this is held.
  assign done_count_hold = core_rst_flag_sync | start_handshake;

  // Address decode
  assign select_ctrl = paddr[11:2] == ADDR_CTRL;
  assign select_status = paddr[11:2] == ADDR_STATUS;
  assign select_extent = paddr[11:2] == ADDR_EXTENT;
  assign select_done_count = paddr[11:2] == ADDR_DONE_COUNT;

  // Write checks
  assign extent_field_zero = (pwdata[7:0] == 8'd0) | (pwdata[15:8] == 8'd0) | (pwdata[23:16] == 8'd0);

  always_comb begin
    if (select_ctrl) begin
      write_error = pwdata[0] & (pwdata[1] | status_busy);
    end else if (select_extent) begin
      write_error = status_busy | extent_field_zero;
    end else begin
      write_error = 1'b1;
    end
  end

  assign read_error = ~(select_ctrl | select_status | select_extent | select_done_count);

  // Read multiplexer
  always_comb begin
    read_data = 32'd0;
    if (select_status) begin
      read_data[1] = status_aborting;
      read_data[0] = status_busy;
    end
    if (select_extent) begin
      read_data[23:0] = cfg_extent;
    end
    if (select_done_count && !done_count_hold) begin
      read_data[23:0] = done_count;
    end
  end

  // Ready
  // Low exactly while the domain is in reset, so accesses wait for the registers to be usable.
  assign pready = ~prst;

  // Response registers
  // Loaded in every cycle of a transfer that does not complete: the setup phase and any
  // access cycle held by pready = 0. A response loaded during reset reflects the reset values
  // that the registers hold at the completing edge.
  assign capture = psel & ~(penable & pready);

  always_ff @(posedge pclk) begin
    if (capture) begin
      pslverr <= pwrite ? write_error : read_error;
    end else if (prst) begin
      pslverr <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (capture) begin
      prdata <= pwrite ? 32'd0 : read_data;
    end
  end

  // Write strobes
  assign write_accept = psel & penable & pready & pwrite & ~pslverr;
  assign start_write = write_accept & select_ctrl & pwdata[0];
  assign abort_write = write_accept & select_ctrl & pwdata[1] & status_busy & ~abort_handshake;
  assign extent_write = write_accept & select_extent;

  // Extent register
  always_ff @(posedge pclk) begin
    if (prst) begin
      cfg_extent <= EXTENT_RESET;
    end else if (extent_write) begin
      cfg_extent <= pwdata[23:0];
    end
  end

  // Start request
  always_ff @(posedge pclk) begin
    if (prst) begin
      start_req <= 1'b0;
    end else if (start_write) begin
      start_req <= 1'b1;
    end else if (flag_rise || start_ack_seen) begin
      start_req <= 1'b0;
    end
  end

  // Abort request
  // An abort written while the start request is still up waits for it, so the core never
  // sees the abort before the start it belongs to.
  always_ff @(posedge pclk) begin
    if (prst) begin
      abort_pending <= 1'b0;
    end else if (abort_write) begin
      abort_pending <= 1'b1;
    end else if (flag_rise || abort_req) begin
      abort_pending <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      abort_req <= 1'b0;
    end else if (flag_rise) begin
      abort_req <= 1'b0;
    end else if (abort_req && abort_ack_seen) begin
      abort_req <= 1'b0;
    end else if (abort_pending && !start_req && !abort_ack_seen) begin
      abort_req <= 1'b1;
    end
  end

endmodule
