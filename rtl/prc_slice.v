// Cache slice: four ways of 256 sets, lookup pipeline, miss table, writer
// and response merger. Body to follow; the ports are fixed.
module prc_slice (
    input  wire         clk,
    input  wire         rst_n,

    // Lookup request
    input  wire         lkp_req_valid,
    output wire         lkp_req_ready,
    input  wire [76:0]  lkp_req_key,
    input  wire [7:0]   lkp_req_tag,

    // Lookup response
    output wire         lkp_rsp_valid,
    input  wire         lkp_rsp_ready,
    output wire [7:0]   lkp_rsp_tag,
    output wire         lkp_rsp_hit,
    output wire [31:0]  lkp_rsp_result,

    // Search channel to the top, against credits
    output wire         srch_valid,
    output wire [76:0]  srch_key,
    output wire         srch_repeat,
    input  wire         srch_credit,

    // Ordered fill and update channel from the top
    input  wire         fu_valid,
    input  wire [1:0]   fu_kind,
    input  wire [76:0]  fu_key,
    input  wire [6:0]   fu_length,
    input  wire [31:0]  fu_result,
    input  wire         fu_noinstall,
    input  wire [3:0]   fu_epoch,
    output wire         fu_credit,

    // Status to the update engine and counters
    output wire         upd_done,
    output wire         sweep_done,
    output wire [3:0]   sweep_epoch,
    output wire         cnt_hit,
    output wire         cnt_miss,

    // Scan
    input  wire         scan_en,
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out
);

endmodule
