// Prefix result cache top: eight slices, search arbiter, merge table, fill
// return, route-update engine, counters and AHB-Lite registers. Body to
// follow; the ports are fixed.
module prc_top (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         hclk,
    input  wire         hresetn,

    // Lookup, slice 0
    input  wire         lkp0_req_valid,
    output wire         lkp0_req_ready,
    input  wire [76:0]  lkp0_req_key,
    input  wire [7:0]   lkp0_req_tag,
    output wire         lkp0_rsp_valid,
    input  wire         lkp0_rsp_ready,
    output wire [7:0]   lkp0_rsp_tag,
    output wire         lkp0_rsp_hit,
    output wire [31:0]  lkp0_rsp_result,

    // Lookup, slice 1
    input  wire         lkp1_req_valid,
    output wire         lkp1_req_ready,
    input  wire [76:0]  lkp1_req_key,
    input  wire [7:0]   lkp1_req_tag,
    output wire         lkp1_rsp_valid,
    input  wire         lkp1_rsp_ready,
    output wire [7:0]   lkp1_rsp_tag,
    output wire         lkp1_rsp_hit,
    output wire [31:0]  lkp1_rsp_result,

    // Lookup, slice 2
    input  wire         lkp2_req_valid,
    output wire         lkp2_req_ready,
    input  wire [76:0]  lkp2_req_key,
    input  wire [7:0]   lkp2_req_tag,
    output wire         lkp2_rsp_valid,
    input  wire         lkp2_rsp_ready,
    output wire [7:0]   lkp2_rsp_tag,
    output wire         lkp2_rsp_hit,
    output wire [31:0]  lkp2_rsp_result,

    // Lookup, slice 3
    input  wire         lkp3_req_valid,
    output wire         lkp3_req_ready,
    input  wire [76:0]  lkp3_req_key,
    input  wire [7:0]   lkp3_req_tag,
    output wire         lkp3_rsp_valid,
    input  wire         lkp3_rsp_ready,
    output wire [7:0]   lkp3_rsp_tag,
    output wire         lkp3_rsp_hit,
    output wire [31:0]  lkp3_rsp_result,

    // Lookup, slice 4
    input  wire         lkp4_req_valid,
    output wire         lkp4_req_ready,
    input  wire [76:0]  lkp4_req_key,
    input  wire [7:0]   lkp4_req_tag,
    output wire         lkp4_rsp_valid,
    input  wire         lkp4_rsp_ready,
    output wire [7:0]   lkp4_rsp_tag,
    output wire         lkp4_rsp_hit,
    output wire [31:0]  lkp4_rsp_result,

    // Lookup, slice 5
    input  wire         lkp5_req_valid,
    output wire         lkp5_req_ready,
    input  wire [76:0]  lkp5_req_key,
    input  wire [7:0]   lkp5_req_tag,
    output wire         lkp5_rsp_valid,
    input  wire         lkp5_rsp_ready,
    output wire [7:0]   lkp5_rsp_tag,
    output wire         lkp5_rsp_hit,
    output wire [31:0]  lkp5_rsp_result,

    // Lookup, slice 6
    input  wire         lkp6_req_valid,
    output wire         lkp6_req_ready,
    input  wire [76:0]  lkp6_req_key,
    input  wire [7:0]   lkp6_req_tag,
    output wire         lkp6_rsp_valid,
    input  wire         lkp6_rsp_ready,
    output wire [7:0]   lkp6_rsp_tag,
    output wire         lkp6_rsp_hit,
    output wire [31:0]  lkp6_rsp_result,

    // Lookup, slice 7
    input  wire         lkp7_req_valid,
    output wire         lkp7_req_ready,
    input  wire [76:0]  lkp7_req_key,
    input  wire [7:0]   lkp7_req_tag,
    output wire         lkp7_rsp_valid,
    input  wire         lkp7_rsp_ready,
    output wire [7:0]   lkp7_rsp_tag,
    output wire         lkp7_rsp_hit,
    output wire [31:0]  lkp7_rsp_result,

    // TCAM search
    output wire         tcam_req_valid,
    input  wire         tcam_req_ready,
    output wire [76:0]  tcam_req_key,
    output wire [4:0]   tcam_req_id,

    // TCAM return
    input  wire         tcam_rsp_valid,
    output wire         tcam_rsp_ready,
    input  wire [4:0]   tcam_rsp_id,
    input  wire [31:0]  tcam_rsp_result,
    input  wire [6:0]   tcam_rsp_length,

    // Route update
    input  wire         upd_req_valid,
    output wire         upd_req_ready,
    input  wire [76:0]  upd_req_key,
    input  wire [6:0]   upd_req_length,
    output wire         upd_ack_valid,
    input  wire         upd_ack_ready,

    // AHB-Lite slave
    input  wire         hsel,
    input  wire [11:0]  haddr,
    input  wire [1:0]   htrans,
    input  wire         hwrite,
    input  wire [2:0]   hsize,
    input  wire [2:0]   hburst,
    input  wire [3:0]   hprot,
    input  wire [31:0]  hwdata,
    input  wire         hready,
    output wire         hreadyout,
    output wire         hresp,
    output wire [31:0]  hrdata,

    // Scan: chains 4c+k run through slice c then slice c+4; 16 to 19 are the top's own
    input  wire         scan_en,
    input  wire [19:0]  scan_in,
    output wire [19:0]  scan_out
);

endmodule
