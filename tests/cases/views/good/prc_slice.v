// Cut down from the slice's final netlist of revision A to seven ports
module prc_slice (clk,
    lkp_req_key,
    lkp_req_valid,
    lkp_rsp_hit,
    rst_n,
    srch_credit,
    srch_valid);
 input clk;
 input lkp_req_valid;
 output lkp_rsp_hit;
 input rst_n;
 input srch_credit;
 output srch_valid;
 input [1:0] lkp_req_key;
 wire _00001_;

endmodule
