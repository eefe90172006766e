// Cache slice: four ways of 256 sets, lookup pipeline, miss table, writer
// and response merger
module prc_slice #(
    parameter MISS_ENTRIES = 16
) (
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

    localparam ENTRY_BITS = (MISS_ENTRIES > 16) ? 5 : ((MISS_ENTRIES > 8) ? 4 : 3);

    // Chains are stitched after placement
    assign scan_out = 4'd0;

    // Lookup pipeline
    wire                    lookup_enable;
    wire                    write_pending;
    wire                    miss_room;
    wire                    response_room;
    wire [2:0]              in_flight;
    wire [2:0]              responses_in_flight;
    wire                    checked_hit;
    wire                    write_slot;
    wire                    write_execute;
    wire [7:0]              write_set;
    wire [3:0]              write_ways;
    wire [120:0]            write_word;
    wire                    write_fill;
    wire                    write_invalidate;
    wire [1:0]              write_way;
    wire [ENTRY_BITS-1:0]   write_entry;
    wire [3:0]              sram_enable;
    wire [3:0]              sram_write;
    wire [7:0]              sram_address;
    wire [127:0]            sram_write_data;
    wire [511:0]            sram_read_data;
    wire [7:0]              map_set;
    wire                    map_pending;
    wire [3:0]              current_epoch;
    wire                    clear_last_valid;
    wire [7:0]              clear_last_set;
    wire                    bump_last;
    wire                    hit_valid;
    wire [7:0]              hit_tag;
    wire [31:0]             hit_result;
    wire [76:16]            next_miss_key;
    wire                    miss_valid;
    wire [76:0]             miss_key;
    wire [7:0]              miss_tag;
    wire [3:0]              miss_free_ways;
    wire                    touch_valid;
    wire [7:0]              touch_set;
    wire [1:0]              touch_way;
    wire                    touch_invalidate;
    wire                    fill_done_valid;
    wire [ENTRY_BITS-1:0]   fill_done_entry;
    wire [1:0]              fill_done_way;
    wire                    answer_valid;
    wire [7:0]              answer_tag;
    wire [31:0]             answer_result;
    wire                    answer_taken;

    prc_slice_lookup #(
        .ENTRY_BITS (ENTRY_BITS)
    ) u_lookup (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (scan_en),
        .request_valid       (lkp_req_valid),
        .request_ready       (lkp_req_ready),
        .request_key         (lkp_req_key),
        .request_tag         (lkp_req_tag),
        .lookup_enable       (lookup_enable),
        .slot_request        (write_pending | answer_valid),
        .miss_room           (miss_room),
        .response_room       (response_room),
        .in_flight           (in_flight),
        .responses_in_flight (responses_in_flight),
        .write_slot          (write_slot),
        .write_execute       (write_execute),
        .write_set           (write_set),
        .write_ways          (write_ways),
        .write_word          (write_word),
        .write_fill          (write_fill),
        .write_invalidate    (write_invalidate),
        .write_way           (write_way),
        .write_entry         (write_entry),
        .sram_enable         (sram_enable),
        .sram_write          (sram_write),
        .sram_address        (sram_address),
        .sram_write_data     (sram_write_data),
        .sram_read_data      (sram_read_data),
        .map_set             (map_set),
        .map_pending         (map_pending),
        .current_epoch       (current_epoch),
        .clear_last_valid    (clear_last_valid),
        .clear_last_set      (clear_last_set),
        .bump_last           (bump_last),
        .checked_hit         (checked_hit),
        .hit_valid           (hit_valid),
        .hit_tag             (hit_tag),
        .hit_result          (hit_result),
        .next_miss_key       (next_miss_key),
        .miss_valid          (miss_valid),
        .miss_key            (miss_key),
        .miss_tag            (miss_tag),
        .miss_free_ways      (miss_free_ways),
        .touch_valid         (touch_valid),
        .touch_set           (touch_set),
        .touch_way           (touch_way),
        .touch_invalidate    (touch_invalidate),
        .fill_done_valid     (fill_done_valid),
        .fill_done_entry     (fill_done_entry),
        .fill_done_way       (fill_done_way)
    );

    // Ways
    genvar way;
    generate
        for (way = 0; way < 4; way = way + 1) begin : ways
            prc_sram_256x128 u_way (
                .clk        (clk),
                .enable     (sram_enable[way]),
                .write      (sram_write[way]),
                .address    (sram_address),
                .write_data (sram_write_data),
                .read_data  (sram_read_data[way*128 +: 128])
            );
        end
    endgenerate

    // Writer and pseudo-LRU
    wire [4:0]              fill_span;
    wire                    update_applied;
    wire [ENTRY_BITS-1:0]   fill_entry;
    wire                    fill_stray;
    wire [3:0]              fill_free_ways;
    wire                    fill_marked;
    wire [MISS_ENTRIES-1:0] entry_marking;
    wire                    fill_drop_valid;
    wire [ENTRY_BITS-1:0]   fill_drop_entry;
    wire [7:0]              victim_set;
    wire [1:0]              victim_way;

    prc_slice_writer #(
        .MISS_ENTRIES (MISS_ENTRIES),
        .ENTRY_BITS   (ENTRY_BITS)
    ) u_writer (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .fu_valid         (fu_valid),
        .fu_kind          (fu_kind),
        .fu_key           (fu_key),
        .fu_length        (fu_length),
        .fu_result        (fu_result),
        .fu_epoch         (fu_epoch),
        .fu_credit        (fu_credit),
        .fill_span        (fill_span),
        .update_applied   (update_applied),
        .fill_entry       (fill_entry),
        .fill_stray       (fill_stray),
        .fill_marked      (fill_marked),
        .fu_noinstall     (fu_noinstall),
        .fill_free_ways   (fill_free_ways),
        .entry_marking    (entry_marking),
        .fill_drop_valid  (fill_drop_valid),
        .fill_drop_entry  (fill_drop_entry),
        .write_slot       (write_slot),
        .write_execute    (write_execute),
        .write_set        (write_set),
        .write_ways       (write_ways),
        .write_word       (write_word),
        .write_fill       (write_fill),
        .write_invalidate (write_invalidate),
        .write_way        (write_way),
        .write_entry      (write_entry),
        .victim_set       (victim_set),
        .victim_way       (victim_way),
        .map_set          (map_set),
        .map_pending      (map_pending),
        .current_epoch    (current_epoch),
        .clear_last_valid (clear_last_valid),
        .clear_last_set   (clear_last_set),
        .bump_last        (bump_last),
        .write_pending    (write_pending),
        .lookup_enable    (lookup_enable),
        .sweep_done       (sweep_done),
        .sweep_epoch      (sweep_epoch)
    );

    prc_slice_plru u_plru (
        .clk              (clk),
        .scan_en          (scan_en),
        .touch_valid      (touch_valid),
        .touch_set        (touch_set),
        .touch_way        (touch_way),
        .touch_invalidate (touch_invalidate),
        .read_set         (victim_set),
        .victim_way       (victim_way)
    );

    // Miss table
    prc_slice_miss_table #(
        .MISS_ENTRIES (MISS_ENTRIES),
        .ENTRY_BITS   (ENTRY_BITS)
    ) u_miss_table (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .next_miss_key   (next_miss_key),
        .miss_valid      (miss_valid),
        .miss_key        (miss_key),
        .miss_tag        (miss_tag),
        .miss_free_ways  (miss_free_ways),
        .in_flight       (in_flight),
        .miss_room       (miss_room),
        .fu_valid        (fu_valid),
        .fu_kind         (fu_kind),
        .fu_key          (fu_key),
        .fu_length       (fu_length),
        .fu_result       (fu_result),
        .fu_noinstall    (fu_noinstall),
        .fill_span       (fill_span),
        .fill_entry      (fill_entry),
        .fill_stray      (fill_stray),
        .fill_marked     (fill_marked),
        .fill_free_ways  (fill_free_ways),
        .entry_marking   (entry_marking),
        .fill_drop_valid (fill_drop_valid),
        .fill_drop_entry (fill_drop_entry),
        .fill_done_valid (fill_done_valid),
        .fill_done_entry (fill_done_entry),
        .fill_done_way   (fill_done_way),
        .srch_valid      (srch_valid),
        .srch_key        (srch_key),
        .srch_repeat     (srch_repeat),
        .srch_credit     (srch_credit),
        .answer_valid    (answer_valid),
        .answer_tag      (answer_tag),
        .answer_result   (answer_result),
        .answer_taken    (answer_taken)
    );

    // Response merger
    prc_slice_response u_response (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (scan_en),
        .checked_hit         (checked_hit),
        .hit_valid           (hit_valid),
        .hit_tag             (hit_tag),
        .hit_result          (hit_result),
        .answer_valid        (answer_valid),
        .answer_tag          (answer_tag),
        .answer_result       (answer_result),
        .answer_taken        (answer_taken),
        .responses_in_flight (responses_in_flight),
        .response_room       (response_room),
        .lkp_rsp_valid       (lkp_rsp_valid),
        .lkp_rsp_ready       (lkp_rsp_ready),
        .lkp_rsp_tag         (lkp_rsp_tag),
        .lkp_rsp_hit         (lkp_rsp_hit),
        .lkp_rsp_result      (lkp_rsp_result),
        .update_applied      (update_applied),
        .upd_done            (upd_done),
        .cnt_hit             (cnt_hit),
        .cnt_miss            (cnt_miss)
    );

endmodule
