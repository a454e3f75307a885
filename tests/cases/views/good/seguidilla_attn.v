// Hand-written input of tests/views: a netlist with a few of the block's ports
module seguidilla_attn (apb_psel,
    apb_pready,
    clk,
    fill_valid,
    pclk,
    req_valid,
    rst_n,
    scan_en,
    test_mode,
    apb_paddr,
    fill_data,
    res_data);
 input apb_psel;
 output apb_pready;
 input clk;
 input fill_valid;
 input pclk;
 output req_valid;
 input rst_n;
 input scan_en;
 input test_mode;
 input [0:0] apb_paddr;
 input [1:0] fill_data;
 output [0:0] res_data;

 wire _0_;

 BUFx2_ASAP7_75t_L u0 (.A(fill_valid),
    .Y(_0_));
endmodule
