// Cut down from the slice's module ports to seven
module prc_slice #(
    parameter MISS_ENTRIES = 16
) (
    input  wire         clk,
    input  wire         rst_n,

    // Lookup request and response
    input  wire         lkp_req_valid,
    input  wire [1:0]   lkp_req_key,
    output wire         lkp_rsp_hit,

    // Search channel
    output wire         srch_valid,
    input  wire         srch_credit
);

endmodule
