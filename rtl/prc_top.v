// Prefix result cache top: eight slices, search arbiter, merge table, fill
// return, route-update engine, counters and AHB-Lite registers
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


    // Resets
    wire [3:0]   column_rst_n;
    wire         top_rst_n;
    wire         port_rst_n;
    wire         reset_done;
    wire         registers_ready;

    // Slice channels, by slice
    wire [7:0]   srch_valid;
    wire [615:0] srch_key;
    wire [7:0]   srch_repeat;
    wire [7:0]   srch_credit;
    wire [7:0]   fu_valid;
    wire [7:0]   fu_credit;
    wire [7:0]   upd_done;
    wire [7:0]   sweep_done;
    wire [31:0]  sweep_epoch;
    wire [7:0]   cnt_hit;
    wire [7:0]   cnt_miss;
    wire [15:0]  slice_scan_in;
    wire [31:0]  slice_scan_out;

    // Column registers, by column
    wire [491:0] channel_data;
    wire [3:0]   column_valid;
    wire [307:0] column_key;
    wire [3:0]   column_repeat;
    wire [3:0]   column_south;
    wire [3:0]   column_take;
    wire [7:0]   column_fu_credit;
    wire [7:0]   column_upd_done;
    wire [7:0]   column_sweep_done;
    wire [31:0]  column_sweep_epoch;
    wire [7:0]   column_cnt_hit;
    wire [7:0]   column_cnt_miss;

    // Centre
    wire         search_load;
    wire [76:16] search_next_key;
    wire         search_valid;
    wire [76:0]  search_key;
    wire         search_repeat;
    wire [2:0]   search_slice;
    wire         search_consume;
    wire         merge_pulse;
    wire         tcam_valid;
    wire         tcam_ready;
    wire [81:0]  tcam_data;
    wire         answer_valid;
    wire [43:0]  answer_data;
    wire [2:0]   answer_count;
    wire         answer_pop;
    wire [4:0]   answer_id;
    wire         answer_set;
    wire         answer_expected;
    wire [4:0]   read_id;
    wire [76:0]  read_key;
    wire [7:0]   read_mask;
    wire [4:0]   issue_id;
    wire         issue_marked;
    wire         release_valid;
    wire [7:0]   centre_channel_valid;
    wire [122:0] centre_channel_data;
    wire         marking;
    wire         message_valid;
    wire [1:0]   message_kind;
    wire [3:0]   message_epoch;
    wire [3:0]   epoch;
    wire         bump_ok;
    wire         sweep_active;
    wire         bump_pulse;

    // West end
    wire         update_valid;
    wire [76:0]  update_key;
    wire [6:0]   update_length;
    wire         update_busy;
    wire         update_pulse;
    wire         search_pulse;
    wire         register_request;
    wire [4:0]   register_index;
    wire         register_write;
    wire         register_data;
    wire         register_acknowledge;
    wire [31:0]  register_read_data;
    wire [19:0]  event_pulse;

    prc_top_reset u_reset (
        .clk             (clk),
        .rst_n           (rst_n),
        .column_rst_n    (column_rst_n),
        .top_rst_n       (top_rst_n),
        .port_rst_n      (port_rst_n),
        .reset_done      (reset_done),
        .registers_ready (registers_ready)
    );

    // Slices. The north slice of column c is slice c and the south slice is c + 4.
    // Scan chain 4c + k runs through chain k of slice c and then of slice c + 4.
    prc_slice u_slice0 (
        .clk            (clk),
        .rst_n          (column_rst_n[0]),
        .lkp_req_valid  (lkp0_req_valid),
        .lkp_req_ready  (lkp0_req_ready),
        .lkp_req_key    (lkp0_req_key),
        .lkp_req_tag    (lkp0_req_tag),
        .lkp_rsp_valid  (lkp0_rsp_valid),
        .lkp_rsp_ready  (lkp0_rsp_ready),
        .lkp_rsp_tag    (lkp0_rsp_tag),
        .lkp_rsp_hit    (lkp0_rsp_hit),
        .lkp_rsp_result (lkp0_rsp_result),
        .srch_valid     (srch_valid[0]),
        .srch_key       (srch_key[76:0]),
        .srch_repeat    (srch_repeat[0]),
        .srch_credit    (srch_credit[0]),
        .fu_valid       (fu_valid[0]),
        .fu_kind        (channel_data[122:121]),
        .fu_key         (channel_data[120:44]),
        .fu_length      (channel_data[43:37]),
        .fu_result      (channel_data[36:5]),
        .fu_noinstall   (channel_data[4]),
        .fu_epoch       (channel_data[3:0]),
        .fu_credit      (fu_credit[0]),
        .upd_done       (upd_done[0]),
        .sweep_done     (sweep_done[0]),
        .sweep_epoch    (sweep_epoch[3:0]),
        .cnt_hit        (cnt_hit[0]),
        .cnt_miss       (cnt_miss[0]),
        .scan_en        (scan_en),
        .scan_in        (slice_scan_in[3:0]),
        .scan_out       (slice_scan_out[3:0])
    );

    prc_slice u_slice1 (
        .clk            (clk),
        .rst_n          (column_rst_n[1]),
        .lkp_req_valid  (lkp1_req_valid),
        .lkp_req_ready  (lkp1_req_ready),
        .lkp_req_key    (lkp1_req_key),
        .lkp_req_tag    (lkp1_req_tag),
        .lkp_rsp_valid  (lkp1_rsp_valid),
        .lkp_rsp_ready  (lkp1_rsp_ready),
        .lkp_rsp_tag    (lkp1_rsp_tag),
        .lkp_rsp_hit    (lkp1_rsp_hit),
        .lkp_rsp_result (lkp1_rsp_result),
        .srch_valid     (srch_valid[1]),
        .srch_key       (srch_key[153:77]),
        .srch_repeat    (srch_repeat[1]),
        .srch_credit    (srch_credit[1]),
        .fu_valid       (fu_valid[1]),
        .fu_kind        (channel_data[245:244]),
        .fu_key         (channel_data[243:167]),
        .fu_length      (channel_data[166:160]),
        .fu_result      (channel_data[159:128]),
        .fu_noinstall   (channel_data[127]),
        .fu_epoch       (channel_data[126:123]),
        .fu_credit      (fu_credit[1]),
        .upd_done       (upd_done[1]),
        .sweep_done     (sweep_done[1]),
        .sweep_epoch    (sweep_epoch[7:4]),
        .cnt_hit        (cnt_hit[1]),
        .cnt_miss       (cnt_miss[1]),
        .scan_en        (scan_en),
        .scan_in        (slice_scan_in[7:4]),
        .scan_out       (slice_scan_out[7:4])
    );

    prc_slice u_slice2 (
        .clk            (clk),
        .rst_n          (column_rst_n[2]),
        .lkp_req_valid  (lkp2_req_valid),
        .lkp_req_ready  (lkp2_req_ready),
        .lkp_req_key    (lkp2_req_key),
        .lkp_req_tag    (lkp2_req_tag),
        .lkp_rsp_valid  (lkp2_rsp_valid),
        .lkp_rsp_ready  (lkp2_rsp_ready),
        .lkp_rsp_tag    (lkp2_rsp_tag),
        .lkp_rsp_hit    (lkp2_rsp_hit),
        .lkp_rsp_result (lkp2_rsp_result),
        .srch_valid     (srch_valid[2]),
        .srch_key       (srch_key[230:154]),
        .srch_repeat    (srch_repeat[2]),
        .srch_credit    (srch_credit[2]),
        .fu_valid       (fu_valid[2]),
        .fu_kind        (channel_data[368:367]),
        .fu_key         (channel_data[366:290]),
        .fu_length      (channel_data[289:283]),
        .fu_result      (channel_data[282:251]),
        .fu_noinstall   (channel_data[250]),
        .fu_epoch       (channel_data[249:246]),
        .fu_credit      (fu_credit[2]),
        .upd_done       (upd_done[2]),
        .sweep_done     (sweep_done[2]),
        .sweep_epoch    (sweep_epoch[11:8]),
        .cnt_hit        (cnt_hit[2]),
        .cnt_miss       (cnt_miss[2]),
        .scan_en        (scan_en),
        .scan_in        (slice_scan_in[11:8]),
        .scan_out       (slice_scan_out[11:8])
    );

    prc_slice u_slice3 (
        .clk            (clk),
        .rst_n          (column_rst_n[3]),
        .lkp_req_valid  (lkp3_req_valid),
        .lkp_req_ready  (lkp3_req_ready),
        .lkp_req_key    (lkp3_req_key),
        .lkp_req_tag    (lkp3_req_tag),
        .lkp_rsp_valid  (lkp3_rsp_valid),
        .lkp_rsp_ready  (lkp3_rsp_ready),
        .lkp_rsp_tag    (lkp3_rsp_tag),
        .lkp_rsp_hit    (lkp3_rsp_hit),
        .lkp_rsp_result (lkp3_rsp_result),
        .srch_valid     (srch_valid[3]),
        .srch_key       (srch_key[307:231]),
        .srch_repeat    (srch_repeat[3]),
        .srch_credit    (srch_credit[3]),
        .fu_valid       (fu_valid[3]),
        .fu_kind        (channel_data[491:490]),
        .fu_key         (channel_data[489:413]),
        .fu_length      (channel_data[412:406]),
        .fu_result      (channel_data[405:374]),
        .fu_noinstall   (channel_data[373]),
        .fu_epoch       (channel_data[372:369]),
        .fu_credit      (fu_credit[3]),
        .upd_done       (upd_done[3]),
        .sweep_done     (sweep_done[3]),
        .sweep_epoch    (sweep_epoch[15:12]),
        .cnt_hit        (cnt_hit[3]),
        .cnt_miss       (cnt_miss[3]),
        .scan_en        (scan_en),
        .scan_in        (slice_scan_in[15:12]),
        .scan_out       (slice_scan_out[15:12])
    );

    prc_slice u_slice4 (
        .clk            (clk),
        .rst_n          (column_rst_n[0]),
        .lkp_req_valid  (lkp4_req_valid),
        .lkp_req_ready  (lkp4_req_ready),
        .lkp_req_key    (lkp4_req_key),
        .lkp_req_tag    (lkp4_req_tag),
        .lkp_rsp_valid  (lkp4_rsp_valid),
        .lkp_rsp_ready  (lkp4_rsp_ready),
        .lkp_rsp_tag    (lkp4_rsp_tag),
        .lkp_rsp_hit    (lkp4_rsp_hit),
        .lkp_rsp_result (lkp4_rsp_result),
        .srch_valid     (srch_valid[4]),
        .srch_key       (srch_key[384:308]),
        .srch_repeat    (srch_repeat[4]),
        .srch_credit    (srch_credit[4]),
        .fu_valid       (fu_valid[4]),
        .fu_kind        (channel_data[122:121]),
        .fu_key         (channel_data[120:44]),
        .fu_length      (channel_data[43:37]),
        .fu_result      (channel_data[36:5]),
        .fu_noinstall   (channel_data[4]),
        .fu_epoch       (channel_data[3:0]),
        .fu_credit      (fu_credit[4]),
        .upd_done       (upd_done[4]),
        .sweep_done     (sweep_done[4]),
        .sweep_epoch    (sweep_epoch[19:16]),
        .cnt_hit        (cnt_hit[4]),
        .cnt_miss       (cnt_miss[4]),
        .scan_en        (scan_en),
        .scan_in        (slice_scan_out[3:0]),
        .scan_out       (slice_scan_out[19:16])
    );

    prc_slice u_slice5 (
        .clk            (clk),
        .rst_n          (column_rst_n[1]),
        .lkp_req_valid  (lkp5_req_valid),
        .lkp_req_ready  (lkp5_req_ready),
        .lkp_req_key    (lkp5_req_key),
        .lkp_req_tag    (lkp5_req_tag),
        .lkp_rsp_valid  (lkp5_rsp_valid),
        .lkp_rsp_ready  (lkp5_rsp_ready),
        .lkp_rsp_tag    (lkp5_rsp_tag),
        .lkp_rsp_hit    (lkp5_rsp_hit),
        .lkp_rsp_result (lkp5_rsp_result),
        .srch_valid     (srch_valid[5]),
        .srch_key       (srch_key[461:385]),
        .srch_repeat    (srch_repeat[5]),
        .srch_credit    (srch_credit[5]),
        .fu_valid       (fu_valid[5]),
        .fu_kind        (channel_data[245:244]),
        .fu_key         (channel_data[243:167]),
        .fu_length      (channel_data[166:160]),
        .fu_result      (channel_data[159:128]),
        .fu_noinstall   (channel_data[127]),
        .fu_epoch       (channel_data[126:123]),
        .fu_credit      (fu_credit[5]),
        .upd_done       (upd_done[5]),
        .sweep_done     (sweep_done[5]),
        .sweep_epoch    (sweep_epoch[23:20]),
        .cnt_hit        (cnt_hit[5]),
        .cnt_miss       (cnt_miss[5]),
        .scan_en        (scan_en),
        .scan_in        (slice_scan_out[7:4]),
        .scan_out       (slice_scan_out[23:20])
    );

    prc_slice u_slice6 (
        .clk            (clk),
        .rst_n          (column_rst_n[2]),
        .lkp_req_valid  (lkp6_req_valid),
        .lkp_req_ready  (lkp6_req_ready),
        .lkp_req_key    (lkp6_req_key),
        .lkp_req_tag    (lkp6_req_tag),
        .lkp_rsp_valid  (lkp6_rsp_valid),
        .lkp_rsp_ready  (lkp6_rsp_ready),
        .lkp_rsp_tag    (lkp6_rsp_tag),
        .lkp_rsp_hit    (lkp6_rsp_hit),
        .lkp_rsp_result (lkp6_rsp_result),
        .srch_valid     (srch_valid[6]),
        .srch_key       (srch_key[538:462]),
        .srch_repeat    (srch_repeat[6]),
        .srch_credit    (srch_credit[6]),
        .fu_valid       (fu_valid[6]),
        .fu_kind        (channel_data[368:367]),
        .fu_key         (channel_data[366:290]),
        .fu_length      (channel_data[289:283]),
        .fu_result      (channel_data[282:251]),
        .fu_noinstall   (channel_data[250]),
        .fu_epoch       (channel_data[249:246]),
        .fu_credit      (fu_credit[6]),
        .upd_done       (upd_done[6]),
        .sweep_done     (sweep_done[6]),
        .sweep_epoch    (sweep_epoch[27:24]),
        .cnt_hit        (cnt_hit[6]),
        .cnt_miss       (cnt_miss[6]),
        .scan_en        (scan_en),
        .scan_in        (slice_scan_out[11:8]),
        .scan_out       (slice_scan_out[27:24])
    );

    prc_slice u_slice7 (
        .clk            (clk),
        .rst_n          (column_rst_n[3]),
        .lkp_req_valid  (lkp7_req_valid),
        .lkp_req_ready  (lkp7_req_ready),
        .lkp_req_key    (lkp7_req_key),
        .lkp_req_tag    (lkp7_req_tag),
        .lkp_rsp_valid  (lkp7_rsp_valid),
        .lkp_rsp_ready  (lkp7_rsp_ready),
        .lkp_rsp_tag    (lkp7_rsp_tag),
        .lkp_rsp_hit    (lkp7_rsp_hit),
        .lkp_rsp_result (lkp7_rsp_result),
        .srch_valid     (srch_valid[7]),
        .srch_key       (srch_key[615:539]),
        .srch_repeat    (srch_repeat[7]),
        .srch_credit    (srch_credit[7]),
        .fu_valid       (fu_valid[7]),
        .fu_kind        (channel_data[491:490]),
        .fu_key         (channel_data[489:413]),
        .fu_length      (channel_data[412:406]),
        .fu_result      (channel_data[405:374]),
        .fu_noinstall   (channel_data[373]),
        .fu_epoch       (channel_data[372:369]),
        .fu_credit      (fu_credit[7]),
        .upd_done       (upd_done[7]),
        .sweep_done     (sweep_done[7]),
        .sweep_epoch    (sweep_epoch[31:28]),
        .cnt_hit        (cnt_hit[7]),
        .cnt_miss       (cnt_miss[7]),
        .scan_en        (scan_en),
        .scan_in        (slice_scan_out[15:12]),
        .scan_out       (slice_scan_out[31:28])
    );

    // Column concentrators
    genvar column;
    generate
        for (column = 0; column < 4; column = column + 1) begin : g_column
            prc_top_column u_column (
                .clk                 (clk),
                .rst_n               (column_rst_n[column]),
                .scan_en             (scan_en),
                .slice_search_valid  ({srch_valid[column + 4], srch_valid[column]}),
                .slice_search_key    ({srch_key[77 * (column + 4) +: 77], srch_key[77 * column +: 77]}),
                .slice_search_repeat ({srch_repeat[column + 4], srch_repeat[column]}),
                .slice_search_credit ({srch_credit[column + 4], srch_credit[column]}),
                .column_valid        (column_valid[column]),
                .column_key          (column_key[77 * column +: 77]),
                .column_repeat       (column_repeat[column]),
                .column_south        (column_south[column]),
                .column_take         (column_take[column]),
                .channel_valid_in    ({centre_channel_valid[column + 4], centre_channel_valid[column]}),
                .channel_data_in     (centre_channel_data),
                .channel_valid       ({fu_valid[column + 4], fu_valid[column]}),
                .channel_data        (channel_data[123 * column +: 123]),
                .slice_fu_credit     ({fu_credit[column + 4], fu_credit[column]}),
                .slice_upd_done      ({upd_done[column + 4], upd_done[column]}),
                .slice_sweep_done    ({sweep_done[column + 4], sweep_done[column]}),
                .slice_sweep_epoch   ({sweep_epoch[4 * (column + 4) +: 4], sweep_epoch[4 * column +: 4]}),
                .slice_cnt_hit       ({cnt_hit[column + 4], cnt_hit[column]}),
                .slice_cnt_miss      ({cnt_miss[column + 4], cnt_miss[column]}),
                .fu_credit           ({column_fu_credit[column + 4], column_fu_credit[column]}),
                .upd_done            ({column_upd_done[column + 4], column_upd_done[column]}),
                .sweep_done          ({column_sweep_done[column + 4], column_sweep_done[column]}),
                .sweep_epoch         ({column_sweep_epoch[4 * (column + 4) +: 4], column_sweep_epoch[4 * column +: 4]}),
                .cnt_hit             ({column_cnt_hit[column + 4], column_cnt_hit[column]}),
                .cnt_miss            ({column_cnt_miss[column + 4], column_cnt_miss[column]})
            );
        end
    endgenerate

    // Centre: arbiter root, merge table, fill return and update engine
    prc_top_arbiter u_arbiter (
        .clk             (clk),
        .rst_n           (top_rst_n),
        .scan_en         (scan_en),
        .column_valid    (column_valid),
        .column_key      (column_key),
        .column_repeat   (column_repeat),
        .column_south    (column_south),
        .column_take     (column_take),
        .search_load     (search_load),
        .search_next_key (search_next_key),
        .search_valid    (search_valid),
        .search_key      (search_key),
        .search_repeat   (search_repeat),
        .search_slice    (search_slice),
        .search_consume  (search_consume)
    );

    prc_top_merge_table u_merge_table (
        .clk             (clk),
        .rst_n           (top_rst_n),
        .scan_en         (scan_en),
        .search_load     (search_load),
        .search_next_key (search_next_key),
        .search_valid    (search_valid),
        .search_key      (search_key),
        .search_repeat   (search_repeat),
        .search_slice    (search_slice),
        .search_consume  (search_consume),
        .merge_pulse     (merge_pulse),
        .tcam_valid      (tcam_valid),
        .tcam_ready      (tcam_ready),
        .tcam_data       (tcam_data),
        .update_load     (update_valid),
        .update_key      (update_key[76:16]),
        .update_length   (update_length),
        .marking         (marking),
        .answer_id       (answer_id),
        .answer_set      (answer_set),
        .answer_expected (answer_expected),
        .read_id         (read_id),
        .read_key        (read_key),
        .read_mask       (read_mask),
        .issue_id        (issue_id),
        .issue_marked    (issue_marked),
        .release_valid   (release_valid)
    );

    prc_top_fill_return u_fill_return (
        .clk             (clk),
        .rst_n           (top_rst_n),
        .scan_en         (scan_en),
        .answer_valid    (answer_valid),
        .answer_data     (answer_data),
        .answer_count    (answer_count),
        .answer_pop      (answer_pop),
        .answer_id       (answer_id),
        .answer_set      (answer_set),
        .answer_expected (answer_expected),
        .read_id         (read_id),
        .read_key        (read_key),
        .read_mask       (read_mask),
        .issue_id        (issue_id),
        .issue_marked    (issue_marked),
        .release_valid   (release_valid),
        .update_valid    (message_valid),
        .update_kind     (message_kind),
        .update_key      (update_key),
        .update_length   (update_length),
        .update_epoch    (message_epoch),
        .epoch           (epoch),
        .marking         (marking),
        .credit_return   (column_fu_credit),
        .channel_valid   (centre_channel_valid),
        .channel_data    (centre_channel_data)
    );

    prc_top_update u_update (
        .clk            (clk),
        .rst_n          (top_rst_n),
        .request_valid  (update_valid),
        .request_family (update_key[64]),
        .request_length (update_length),
        .message_valid  (message_valid),
        .message_kind   (message_kind),
        .message_epoch  (message_epoch),
        .epoch          (epoch),
        .bump_ok        (bump_ok),
        .sweep_active   (sweep_active),
        .bump_pulse     (bump_pulse),
        .sweep_done     (column_sweep_done),
        .sweep_epoch    (column_sweep_epoch)
    );

    // West end: TCAM and update ports, registers and the AHB-Lite slave
    prc_top_tcam_ports u_tcam_ports (
        .clk             (clk),
        .rst_n           (port_rst_n),
        .reset_done      (reset_done),
        .search_valid    (tcam_valid),
        .search_ready    (tcam_ready),
        .search_data     (tcam_data),
        .tcam_req_valid  (tcam_req_valid),
        .tcam_req_ready  (tcam_req_ready),
        .tcam_req_key    (tcam_req_key),
        .tcam_req_id     (tcam_req_id),
        .tcam_rsp_valid  (tcam_rsp_valid),
        .tcam_rsp_ready  (tcam_rsp_ready),
        .tcam_rsp_id     (tcam_rsp_id),
        .tcam_rsp_result (tcam_rsp_result),
        .tcam_rsp_length (tcam_rsp_length),
        .answer_valid    (answer_valid),
        .answer_data     (answer_data),
        .answer_count    (answer_count),
        .answer_pop      (answer_pop),
        .search_pulse    (search_pulse)
    );

    prc_top_update_ports u_update_ports (
        .clk            (clk),
        .rst_n          (port_rst_n),
        .scan_en        (scan_en),
        .upd_req_valid  (upd_req_valid),
        .upd_req_ready  (upd_req_ready),
        .upd_req_key    (upd_req_key),
        .upd_req_length (upd_req_length),
        .upd_ack_valid  (upd_ack_valid),
        .upd_ack_ready  (upd_ack_ready),
        .request_valid  (update_valid),
        .request_key    (update_key),
        .request_length (update_length),
        .bump_ok        (bump_ok),
        .slice_done     (column_upd_done),
        .busy           (update_busy),
        .ack_pulse      (update_pulse)
    );

    // Counter events: searches, merges, updates, bumps, then hits and misses of each slice
    genvar slice;
    generate
        for (slice = 0; slice < 8; slice = slice + 1) begin : g_slice_events
            assign event_pulse[4 + 2 * slice] = column_cnt_hit[slice];
            assign event_pulse[5 + 2 * slice] = column_cnt_miss[slice];
        end
    endgenerate

    assign event_pulse[3:0] = {bump_pulse, update_pulse, merge_pulse, search_pulse};

    prc_top_registers u_registers (
        .clk           (clk),
        .rst_n         (top_rst_n),
        .scan_en       (scan_en),
        .core_ready    (registers_ready),
        .request       (register_request),
        .request_index (register_index),
        .request_write (register_write),
        .request_data  (register_data),
        .acknowledge   (register_acknowledge),
        .read_data     (register_read_data),
        .epoch         (epoch),
        .sweep_active  (sweep_active),
        .update_busy   (update_busy),
        .event_pulse   (event_pulse)
    );

    prc_ahb_slave u_ahb_slave (
        .hclk           (hclk),
        .hresetn        (hresetn),
        .hsel           (hsel),
        .haddr          (haddr),
        .htrans         (htrans),
        .hwrite         (hwrite),
        .hsize          (hsize),
        .hwdata         (hwdata),
        .hready         (hready),
        .hreadyout      (hreadyout),
        .hresp          (hresp),
        .hrdata         (hrdata),
        .core_ready     (registers_ready),
        .request        (register_request),
        .request_index  (register_index),
        .request_write  (register_write),
        .request_data   (register_data),
        .acknowledge    (register_acknowledge),
        .core_read_data (register_read_data)
    );

    // Scan chains 0 to 15 enter through the north slices and leave through the
    // south slices. The top's own chains
    // 16 to 19 are stitched after placement. The slice chains are gated with
    // scan_en at both ends, so that outside shift the far columns' chains,
    // about 500 um from the west pins, hold still and need no functional
    // timing.
    assign slice_scan_in = scan_in[15:0] & {16{scan_en}};
    assign scan_out = {4'b0000, slice_scan_out[31:16] & {16{scan_en}}};

endmodule
