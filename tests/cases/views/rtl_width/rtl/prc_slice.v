// The good case's module ports with a lookup key one bit wider
module prc_slice #(
    parameter MISS_ENTRIES = 16
) (
    input  wire         clk,
    input  wire         rst_n,

    // Lookup request and response
    input  wire         lkp_req_valid,
    input  wire [2:0]   lkp_req_key,
    output wire         lkp_rsp_hit,

    // Search channel
    output wire         srch_valid,
    input  wire         srch_credit
);

endmodule
