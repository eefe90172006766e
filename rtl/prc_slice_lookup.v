// Lookup pipeline from the request register to the L4 hit register. A request
// accepted into L0 is hashed and drives the four ways in L1, its read data is
// registered in L2 and compared in L3, and L4 rechecks a hit against the update
// applied while it was in L3. Writes take the SRAM port in cycles with L0 empty
// and travel down the stages as bubbles, so that their pseudo-LRU and
// miss-table effects land at L4.
module prc_slice_lookup #(
    parameter ENTRY_BITS = 4
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  scan_en,

    // Lookup request
    input  wire                  request_valid,
    output wire                  request_ready,
    input  wire [76:0]           request_key,
    input  wire [7:0]            request_tag,

    // Admission
    input  wire                  lookup_enable,
    input  wire                  slot_request,
    input  wire                  miss_room,
    input  wire                  response_room,
    output wire [2:0]            in_flight,
    output wire [2:0]            responses_in_flight,

    // Writer
    output wire                  write_slot,
    input  wire                  write_execute,
    input  wire [7:0]            write_set,
    input  wire [3:0]            write_ways,
    input  wire [120:0]          write_word,
    input  wire                  write_fill,
    input  wire                  write_invalidate,
    input  wire [1:0]            write_way,
    input  wire [ENTRY_BITS-1:0] write_entry,

    // Ways
    output wire [3:0]            sram_enable,
    output wire [3:0]            sram_write,
    output wire [7:0]            sram_address,
    output wire [127:0]          sram_write_data,
    input  wire [511:0]          sram_read_data,

    // Checks
    output wire [7:0]            map_set,
    input  wire                  map_pending,
    input  wire [3:0]            current_epoch,
    input  wire                  clear_last_valid,
    input  wire [7:0]            clear_last_set,
    input  wire                  bump_last,

    // Hits checked at L4, and the L4 register for the merger
    output wire                  checked_hit,
    output reg                   hit_valid,
    output wire [7:0]            hit_tag,
    output wire [31:0]           hit_result,
    output wire [76:16]          next_miss_key,
    output wire                  miss_valid,
    output wire [76:0]           miss_key,
    output wire [7:0]            miss_tag,
    output wire [3:0]            miss_free_ways,

    // Pseudo-LRU and miss table updates at L4
    output wire                  touch_valid,
    output wire [7:0]            touch_set,
    output wire [1:0]            touch_way,
    output wire                  touch_invalidate,
    output wire                  fill_done_valid,
    output wire [ENTRY_BITS-1:0] fill_done_entry,
    output wire [1:0]            fill_done_way
);

    // Admission
    reg        ready;
    reg [4:0]  accept_run;
    wire       accept;
    wire       forced_slot;
    reg        l0_valid;
    reg        l1_valid;
    reg        l2_valid;
    reg        l3_valid;

    assign request_ready = ready & rst_n;
    assign accept = request_valid & request_ready;
    assign in_flight = {2'd0, ready} + {2'd0, l0_valid} + {2'd0, l1_valid} + {2'd0, l2_valid} + {2'd0, l3_valid};
    assign responses_in_flight = in_flight + {2'd0, hit_valid};

    // After 20 accepted lookups in a row, one cycle goes to the writer
    assign forced_slot = slot_request & accept & (accept_run == 5'd19);

    always @(posedge clk) begin
        if (!rst_n) begin
            ready <= 1'b0;
            accept_run <= 5'd0;
        end else begin
            ready <= lookup_enable & miss_room & response_room & ~forced_slot;
            if (!accept) begin
                accept_run <= 5'd0;
            end else if (accept_run != 5'd19) begin
                accept_run <= accept_run + 5'd1;
            end
        end
    end

    // L0 request register
    wire [76:0] l0_key;
    wire [7:0]  l0_tag;

    always @(posedge clk) begin
        l0_valid <= accept;
    end

    prc_slice_register #(.WIDTH(85)) u_l0_data (
        .clk     (clk),
        .enable  (accept),
        .scan_en (scan_en),
        .d       ({request_key, request_tag}),
        .q       ({l0_key, l0_tag})
    );

    // L1 hash and SRAM port
    wire [7:0] lookup_set;

    prc_hash u_hash (
        .key (l0_key),
        .set (lookup_set)
    );

    assign write_slot = ~l0_valid;
    assign sram_address = l0_valid ? lookup_set : write_set;
    assign sram_enable = {4{l0_valid}} | ({4{write_execute}} & write_ways);
    assign sram_write = {4{write_execute}} & write_ways;
    assign sram_write_data = {7'd0, write_word};

    reg                  l1_fill;
    reg                  l1_invalidate;
    reg [7:0]            l1_set;
    reg [1:0]            l1_way;
    reg [ENTRY_BITS-1:0] l1_entry;
    wire [76:0]          l1_key;
    wire [7:0]           l1_tag;

    always @(posedge clk) begin
        if (!rst_n) begin
            l1_valid <= 1'b0;
            l1_fill <= 1'b0;
            l1_invalidate <= 1'b0;
        end else begin
            l1_valid <= l0_valid;
            l1_fill <= write_fill;
            l1_invalidate <= write_invalidate;
        end
        l1_set <= sram_address;
        l1_way <= write_way;
        l1_entry <= write_entry;
    end

    prc_slice_register #(.WIDTH(85)) u_l1_data (
        .clk     (clk),
        .enable  (l0_valid),
        .scan_en (scan_en),
        .d       ({l0_key, l0_tag}),
        .q       ({l1_key, l1_tag})
    );

    // L2 read data and pending-clear map
    reg                  l2_fill;
    reg                  l2_invalidate;
    reg                  l2_blocked;
    reg [7:0]            l2_set;
    reg [1:0]            l2_way;
    reg [ENTRY_BITS-1:0] l2_entry;
    wire [76:0]          l2_key;
    wire [7:0]           l2_tag;
    wire [483:0]         l2_words;

    assign map_set = l1_set;

    always @(posedge clk) begin
        if (!rst_n) begin
            l2_valid <= 1'b0;
            l2_fill <= 1'b0;
            l2_invalidate <= 1'b0;
        end else begin
            l2_valid <= l1_valid;
            l2_fill <= l1_fill;
            l2_invalidate <= l1_invalidate;
        end
        l2_blocked <= map_pending;
        l2_set <= l1_set;
        l2_way <= l1_way;
        l2_entry <= l1_entry;
    end

    prc_slice_register #(.WIDTH(569)) u_l2_data (
        .clk     (clk),
        .enable  (l1_valid),
        .scan_en (scan_en),
        .d       ({l1_key, l1_tag, sram_read_data[504:384], sram_read_data[376:256], sram_read_data[248:128], sram_read_data[120:0]}),
        .q       ({l2_key, l2_tag, l2_words})
    );

    // L3 masked compares and checks
    wire [3:0]   way_hit;
    wire [3:0]   way_free;
    wire [127:0] way_results;
    wire       l3_blocked;

    genvar way;
    genvar position;
    generate
        for (way = 0; way < 4; way = way + 1) begin : compare
            wire [120:0] word;
            wire [63:0]  mask;
            wire [63:0]  difference;
            wire         current;

            assign word = l2_words[way*121 +: 121];

            // Stored lengths are 24 or more, so the first 24 bits always count
            assign mask[63:40] = {24{1'b1}};
            for (position = 0; position < 40; position = position + 1) begin : length_mask
                localparam [6:0] THRESHOLD = 63 - position;
                assign mask[position] = word[42:36] > THRESHOLD;
            end

            assign difference = (word[106:43] ^ l2_key[63:0]) & mask;
            assign current = word[120] & (word[35:32] == current_epoch);
            assign way_hit[way] = current & (word[119:107] == l2_key[76:64]) & ~|difference;
            assign way_free[way] = ~current;
            assign way_results[way*32 +: 32] = word[31:0];
        end
    endgenerate

    assign l3_blocked = l2_blocked | (clear_last_valid & (clear_last_set == l2_set));

    reg                  l3_fill;
    reg                  l3_invalidate;
    reg [3:0]            l3_hits;
    reg [3:0]            l3_free_ways;
    reg [7:0]            l3_set;
    reg [1:0]            l3_way;
    reg [ENTRY_BITS-1:0] l3_entry;
    wire [76:0]          l3_key;
    wire [7:0]           l3_tag;
    wire [127:0]         l3_results;

    always @(posedge clk) begin
        if (!rst_n) begin
            l3_valid <= 1'b0;
            l3_fill <= 1'b0;
            l3_invalidate <= 1'b0;
            l3_hits <= 4'd0;
        end else begin
            l3_valid <= l2_valid;
            l3_fill <= l2_fill;
            l3_invalidate <= l2_invalidate;
            l3_hits <= way_hit & {4{l2_valid & ~l3_blocked}};
        end
        l3_free_ways <= way_free;
        l3_set <= l2_set;
        l3_way <= l2_way;
        l3_entry <= l2_entry;
    end

    prc_slice_register #(.WIDTH(213)) u_l3_data (
        .clk     (clk),
        .enable  (l2_valid),
        .scan_en (scan_en),
        .d       ({l2_key, l2_tag, way_results}),
        .q       ({l3_key, l3_tag, l3_results})
    );

    // L4 recheck against the update applied at the end of L3
    wire        recheck_kill;
    wire        hit_any;
    wire [3:0]  first_hit;
    wire [1:0]  hit_way;
    wire [31:0] selected_result;

    assign recheck_kill = bump_last | (clear_last_valid & (clear_last_set == l3_set));
    assign hit_any = |l3_hits;
    assign checked_hit = l3_valid & hit_any & ~recheck_kill;
    assign miss_valid = l3_valid & ~checked_hit;

    // Way select, lowest way first
    assign first_hit[0] = l3_hits[0];
    assign first_hit[1] = l3_hits[1] & ~l3_hits[0];
    assign first_hit[2] = l3_hits[2] & ~|l3_hits[1:0];
    assign first_hit[3] = l3_hits[3] & ~|l3_hits[2:0];
    assign hit_way = {first_hit[3] | first_hit[2], first_hit[3] | first_hit[1]};
    assign selected_result = ({32{first_hit[0]}} & l3_results[31:0])
                           | ({32{first_hit[1]}} & l3_results[63:32])
                           | ({32{first_hit[2]}} & l3_results[95:64])
                           | ({32{first_hit[3]}} & l3_results[127:96]);

    always @(posedge clk) begin
        if (!rst_n) begin
            hit_valid <= 1'b0;
        end else begin
            hit_valid <= checked_hit;
        end
    end

    prc_slice_register #(.WIDTH(40)) u_l4_data (
        .clk     (clk),
        .enable  (checked_hit),
        .scan_en (scan_en),
        .d       ({l3_tag, selected_result}),
        .q       ({hit_tag, hit_result})
    );

    assign next_miss_key = l2_key[76:16];
    assign miss_key = l3_key;
    assign miss_tag = l3_tag;
    assign miss_free_ways = l3_free_ways;

    // Bubbles of fills and whole-set writes
    assign touch_valid = checked_hit | l3_fill | l3_invalidate;
    assign touch_set = l3_set;
    assign touch_way = l3_fill ? l3_way : hit_way;
    assign touch_invalidate = l3_invalidate;
    assign fill_done_valid = l3_fill;
    assign fill_done_entry = l3_entry;
    assign fill_done_way = l3_way;

endmodule
