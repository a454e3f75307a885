// Output buffer, normalizer and result port together, for timing of the paths between them
module pv_north (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_hold,
  input  logic         parity,
  input  logic         walk_start,
  input  logic         row_finished,
  input  logic         pv_rd_valid,
  input  logic [7:0]   pv_rd_addr,
  output logic [127:0] rd_data,
  input  logic         pv_wr_valid,
  input  logic [7:0]   pv_wr_addr,
  input  logic [127:0] pv_wr_data,
  output logic [5:0]   rows_read,
  output logic [3:0]   l_rd_row,
  input  logic [31:0]  l_rd_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,
  output logic         query_delivered,
  output logic         normalizer_idle,
  output logic         normalizer_busy,
  output logic         port_idle
);

  logic         nm_rd_req;
  logic [7:0]   nm_rd_addr;
  logic         nm_rd_grant;
  logic         beat_credit;
  logic         beat_reserve;
  logic         beat_valid;
  logic [127:0] beat_data;

  out_buffer u_out_buffer (
    .clk         (clk),
    .rst         (rst),
    .test_enable (1'b0),
    .parity      (parity),
    .pv_rd_valid (pv_rd_valid),
    .pv_rd_addr  (pv_rd_addr),
    .rd_data     (rd_data),
    .pv_wr_valid (pv_wr_valid),
    .pv_wr_addr  (pv_wr_addr),
    .pv_wr_data  (pv_wr_data),
    .nm_rd_req   (nm_rd_req),
    .nm_rd_addr  (nm_rd_addr),
    .nm_rd_grant (nm_rd_grant)
  );

  normalizer u_normalizer (
    .clk          (clk),
    .rst          (rst),
    .walk_start   (walk_start),
    .row_finished (row_finished),
    .rows_read    (rows_read),
    .l_rd_row     (l_rd_row),
    .l_rd_data    (l_rd_data),
    .nm_rd_req    (nm_rd_req),
    .nm_rd_addr   (nm_rd_addr),
    .nm_rd_grant  (nm_rd_grant),
    .rd_data      (rd_data),
    .beat_credit  (beat_credit),
    .beat_reserve (beat_reserve),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .idle         (normalizer_idle),
    .busy         (normalizer_busy)
  );

  result_port u_result_port (
    .clk             (clk),
    .rst             (rst),
    .test_enable     (1'b0),
    .port_hold       (port_hold),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_reserve    (beat_reserve),
    .beat_credit     (beat_credit),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data),
    .query_delivered (query_delivered),
    .idle            (port_idle)
  );

endmodule
