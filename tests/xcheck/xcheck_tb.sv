// Four-state reset check of the synthesized netlist: control outputs never X or Z after the ports close
`timescale 1ns/1ps
module xcheck_tb;

  localparam real CLK_PERIOD = 0.889;
  localparam real PCLK_PERIOD = 10.0;
  localparam int RESET_CYCLES = 8;
  localparam int CLOSE_EDGE = 4;
  localparam int RUN_CYCLES = 200;

  // Clocks
  logic clk = 1'b0;
  logic pclk = 1'b0;
  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  // Idle inputs
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic req_ready = 1'b1;
  logic fill_valid = 1'b0;
  logic [255:0] fill_data = '0;
  logic res_ready = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;

  wire req_valid;
  wire [31:0] req_data;
  wire fill_ready;
  wire res_valid;
  wire [127:0] res_data;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [7:0] scan_out;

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
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  int errors = 0;
  int clk_edges = 0;
  int pclk_edges = 0;

  always @(posedge clk) begin
    clk_edges++;
  end

  always @(posedge pclk) begin
    pclk_edges++;
  end

  // Core ports in the middle of each clk cycle after the closing edge
  always @(negedge clk) begin
    if (clk_edges >= CLOSE_EDGE && ^{req_valid, fill_ready, res_valid, scan_out} === 1'bx) begin
      errors++;
      $display("X at %0.3f ns: req_valid %b fill_ready %b res_valid %b scan_out %b", $realtime, req_valid,
               fill_ready, res_valid, scan_out);
    end
  end

  // APB outputs in the middle of each pclk cycle after the closing edge
  always @(negedge pclk) begin
    if (pclk_edges >= CLOSE_EDGE && ^{apb_pready, apb_pslverr} === 1'bx) begin
      errors++;
      $display("X at %0.3f ns: apb_pready %b apb_pslverr %b", $realtime, apb_pready, apb_pslverr);
    end
  end

  // APB read with the data checked at the completing edge
  task automatic apb_read(input logic [11:0] address, input logic [31:0] expected);
    apb_psel = 1'b1;
    apb_paddr = address;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    @(posedge pclk);
    while (apb_pready !== 1'b1) begin
      @(posedge pclk);
    end
    if (apb_prdata !== expected || apb_pslverr !== 1'b0) begin
      errors++;
      $display("read %03h at %0.3f ns: prdata %h pslverr %b, expected %h", address, $realtime, apb_prdata,
               apb_pslverr, expected);
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Core reset, released only once the APB domain has taken its reset (power-up rule)
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    repeat (2) @(posedge pclk);
    @(posedge clk);
    #(CLK_PERIOD / 4);
    rst_n = 1'b1;
  end

  // APB reset, register reads, end
  initial begin
    repeat (RESET_CYCLES) @(posedge pclk);
    #1;
    presetn = 1'b1;
    repeat (6) @(posedge pclk);
    #1;
    apb_read(12'h004, 32'h0);
    apb_read(12'h008, 32'h0001_0101);
    apb_read(12'h00c, 32'h0);
    while (clk_edges < RUN_CYCLES) begin
      @(posedge clk);
    end
    @(negedge clk);
    if (errors == 0) begin
      $display("XCHECK PASS after %0d clk cycles", clk_edges);
    end else begin
      $display("XCHECK FAIL: %0d unknown or wrong values", errors);
    end
    $finish;
  end

endmodule
