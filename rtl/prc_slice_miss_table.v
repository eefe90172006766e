// Miss table. Each entry stands for one index prefix with a search at the top,
// and the lookups waiting on it sit in a shared pool of slots. A fill answers
// the waiting slots inside its range, and once it has been written or dropped
// the entry searches again for the slots still waiting, or retires when none
// are left. An update that overlaps an entry whose search has gone out marks
// it, so that its fill is not installed and later joiners wait for a new
// search.
module prc_slice_miss_table #(
    parameter MISS_ENTRIES = 16,
    parameter ENTRY_BITS = (MISS_ENTRIES > 16) ? 5 : ((MISS_ENTRIES > 8) ? 4 : 3)
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    scan_en,

    // Key at L3, and misses from L4
    input  wire [76:16]            next_miss_key,
    input  wire                    miss_valid,
    input  wire [76:0]             miss_key,
    input  wire [7:0]              miss_tag,
    input  wire [3:0]              miss_free_ways,

    // Admission
    input  wire [2:0]              in_flight,
    output wire                    miss_room,

    // Fill and update channel
    input  wire                    fu_valid,
    input  wire [1:0]              fu_kind,
    input  wire [76:0]             fu_key,
    input  wire [6:0]              fu_length,
    input  wire [31:0]             fu_result,
    input  wire                    fu_noinstall,
    input  wire [4:0]              fill_span,
    output reg  [ENTRY_BITS-1:0]   fill_entry,
    output wire                    fill_stray,
    output wire                    fill_marked,
    output reg  [3:0]              fill_free_ways,
    output reg  [MISS_ENTRIES-1:0] entry_marking,

    // Writer
    input  wire                    fill_drop_valid,
    input  wire [ENTRY_BITS-1:0]   fill_drop_entry,
    input  wire                    fill_done_valid,
    input  wire [ENTRY_BITS-1:0]   fill_done_entry,
    input  wire [1:0]              fill_done_way,

    // Search channel
    output wire                    srch_valid,
    output wire [76:0]             srch_key,
    output wire                    srch_repeat,
    input  wire                    srch_credit,

    // Answers for the response merger
    output reg                     answer_valid,
    output wire [7:0]              answer_tag,
    output wire [31:0]             answer_result,
    input  wire                    answer_taken
);

    localparam SLOTS = 2 * MISS_ENTRIES;
    localparam SLOT_BITS = (SLOTS > 32) ? 6 : ((SLOTS > 16) ? 5 : 4);
    localparam SLOT_WIDTH = ENTRY_BITS + 8 + 16;
    localparam [5:0] ENTRY_COUNT = MISS_ENTRIES[5:0];
    localparam [6:0] SLOT_COUNT = SLOTS[6:0];
    localparam [2:0] SEARCH_CREDITS = 3'd4;
    localparam [1:0] PENDING = 2'd0;
    localparam [1:0] SEARCHING = 2'd1;
    localparam [1:0] FILLED = 2'd2;
    localparam [1:0] DONE = 2'd3;

    integer entry;
    integer slot;

    // Entries, with prefix and answer behind clock gates
    reg  [MISS_ENTRIES-1:0]           entry_valid;
    reg  [2*MISS_ENTRIES-1:0]         entry_state;
    reg  [MISS_ENTRIES-1:0]           entry_mark;
    reg  [MISS_ENTRIES-1:0]           entry_repeat;
    reg  [4*MISS_ENTRIES-1:0]         entry_free_ways;
    reg  [SLOT_BITS*MISS_ENTRIES-1:0] entry_search_slot;
    wire [61*MISS_ENTRIES-1:0]        entry_prefix;
    wire [53*MISS_ENTRIES-1:0]        entry_answer;

    // Waiting slots
    reg  [SLOTS-1:0]                  slot_valid;
    reg  [SLOTS-1:0]                  slot_answered;
    reg  [SLOTS-1:0]                  slot_late;
    wire [SLOT_WIDTH*SLOTS-1:0]       slot_data;

    // Index prefix and the 16 bits after it
    wire        miss_family;
    wire [60:0] miss_prefix;
    wire [15:0] miss_suffix;
    wire        next_family;
    wire [60:0] next_prefix;

    assign miss_family = miss_key[64];
    assign miss_prefix = {miss_key[76:40], miss_family ? miss_key[39:16] : 24'd0};
    assign miss_suffix = miss_family ? miss_key[15:0] : {miss_key[39:32], 8'd0};
    assign next_family = next_miss_key[64];
    assign next_prefix = {next_miss_key[76:40], next_family ? next_miss_key[39:16] : 24'd0};

    // Prefix compares in L3, against the entries and the lookup ahead
    reg [MISS_ENTRIES-1:0] upcoming_match;
    reg                    upcoming_same;
    reg [MISS_ENTRIES-1:0] allocated;
    reg [MISS_ENTRIES-1:0] next_match;

    always @(*) begin
        for (entry = 0; entry < MISS_ENTRIES; entry = entry + 1) begin
            next_match[entry] = entry_valid[entry] & (entry_prefix[entry*61 +: 61] == next_prefix);
        end
    end

    always @(posedge clk) begin
        upcoming_match <= next_match;
        upcoming_same <= next_prefix == miss_prefix;
    end

    // Entry of the miss's prefix, including one the lookup ahead has just opened
    reg  [MISS_ENTRIES-1:0] lookup_match;
    reg  [ENTRY_BITS-1:0]   joined_index;
    reg  [52:0]             joined_answer;
    reg                     joined_has_answer;
    reg                     joined_mark;
    wire                    joining;
    wire                    allocate;
    wire                    take_slot;

    always @(*) begin
        joined_index = {ENTRY_BITS{1'b0}};
        joined_answer = 53'd0;
        joined_has_answer = 1'b0;
        joined_mark = 1'b0;
        for (entry = 0; entry < MISS_ENTRIES; entry = entry + 1) begin
            lookup_match[entry] = (upcoming_match[entry] & entry_valid[entry]) | (allocated[entry] & upcoming_same);
            joined_index = joined_index | ({ENTRY_BITS{lookup_match[entry]}} & entry[ENTRY_BITS-1:0]);
            joined_answer = joined_answer | ({53{lookup_match[entry]}} & entry_answer[entry*53 +: 53]);
            joined_has_answer = joined_has_answer | (lookup_match[entry] & entry_state[2*entry+1]);
            joined_mark = joined_mark | (lookup_match[entry] & entry_mark[entry]);
        end
    end

    assign joining = miss_valid & |lookup_match;
    assign allocate = miss_valid & ~|lookup_match;
    assign take_slot = miss_valid;

    // Free entry and slot, lowest first
    reg [ENTRY_BITS-1:0] free_entry;
    reg [SLOT_BITS-1:0]  free_slot;

    always @(*) begin
        free_entry = {ENTRY_BITS{1'b0}};
        for (entry = MISS_ENTRIES - 1; entry >= 0; entry = entry - 1) begin
            if (!entry_valid[entry]) begin
                free_entry = entry[ENTRY_BITS-1:0];
            end
        end
        free_slot = {SLOT_BITS{1'b0}};
        for (slot = SLOTS - 1; slot >= 0; slot = slot - 1) begin
            if (!slot_valid[slot]) begin
                free_slot = slot[SLOT_BITS-1:0];
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            allocated <= {MISS_ENTRIES{1'b0}};
        end else begin
            for (entry = 0; entry < MISS_ENTRIES; entry = entry + 1) begin
                allocated[entry] <= allocate & (free_entry == entry[ENTRY_BITS-1:0]);
            end
        end
    end

    // Fill or update against every entry, under the update's length
    wire        fu_family;
    wire [60:0] fu_prefix;
    wire [15:0] fill_suffix;
    wire [47:0] update_mask;
    wire        fill_message;
    wire        update_message;
    wire        bump;

    assign fu_family = fu_key[64];
    assign fu_prefix = {fu_key[76:40], fu_family ? fu_key[39:16] : 24'd0};
    assign fill_suffix = fu_family ? fu_key[15:0] : {fu_key[39:32], 8'd0};
    assign fill_message = fu_valid & (fu_kind == 2'd0);
    assign update_message = fu_valid & ((fu_kind == 2'd1) | (fu_kind == 2'd2));
    assign bump = fu_kind == 2'd2;

    // Range masks over the 16 bits after the index
    wire [15:0] joined_mask;
    wire [15:0] fill_mask;

    genvar position;
    generate
        for (position = 0; position < 48; position = position + 1) begin : update_bits
            localparam [6:0] THRESHOLD = 47 - position;
            assign update_mask[position] = ~bump | (fu_length > THRESHOLD);
        end
        for (position = 0; position < 16; position = position + 1) begin : range_bits
            localparam [4:0] THRESHOLD = 15 - position;
            assign joined_mask[position] = joined_answer[36:32] > THRESHOLD;
            assign fill_mask[position] = fill_span > THRESHOLD;
        end
    endgenerate

    reg [MISS_ENTRIES-1:0] fu_match;
    reg [MISS_ENTRIES-1:0] fill_target;

    always @(*) begin
        fill_entry = {ENTRY_BITS{1'b0}};
        fill_free_ways = 4'd0;
        for (entry = 0; entry < MISS_ENTRIES; entry = entry + 1) begin
            fu_match[entry] = entry_valid[entry]
                            & (entry_prefix[entry*61+48 +: 13] == fu_prefix[60:48])
                            & ~|((entry_prefix[entry*61 +: 48] ^ fu_prefix[47:0]) & update_mask);
            fill_target[entry] = fill_message & fu_match[entry] & (entry_state[2*entry +: 2] == SEARCHING);
            entry_marking[entry] = update_message & fu_match[entry] & (entry_state[2*entry +: 2] != PENDING);
            fill_entry = fill_entry | ({ENTRY_BITS{fill_target[entry]}} & entry[ENTRY_BITS-1:0]);
            fill_free_ways = fill_free_ways | ({4{fill_target[entry]}} & entry_free_ways[entry*4 +: 4]);
        end
    end

    assign fill_stray = ~|fill_target;
    assign fill_marked = |(fill_target & entry_mark);

    // A late joiner is answered from the held answer only when unmarked and in range
    wire join_answered;
    wire join_late;

    assign join_answered = joining & joined_has_answer & ~joined_mark & ~|((miss_suffix ^ joined_answer[52:37]) & joined_mask);
    assign join_late = joining & joined_mark;

    // Entry data
    genvar index;
    generate
        for (index = 0; index < MISS_ENTRIES; index = index + 1) begin : entries
            localparam [ENTRY_BITS-1:0] NUMBER = index;

            prc_slice_register #(.WIDTH(61)) u_prefix (
                .clk     (clk),
                .enable  (miss_valid & (free_entry == NUMBER)),
                .scan_en (scan_en),
                .d       (miss_prefix),
                .q       (entry_prefix[index*61 +: 61])
            );

            prc_slice_register #(.WIDTH(53)) u_answer (
                .clk     (clk),
                .enable  (fill_target[index]),
                .scan_en (scan_en),
                .d       ({fill_suffix, fill_span, fu_result}),
                .q       (entry_answer[index*53 +: 53])
            );
        end

        for (index = 0; index < SLOTS; index = index + 1) begin : slots
            localparam [SLOT_BITS-1:0] NUMBER = index;

            prc_slice_register #(.WIDTH(SLOT_WIDTH)) u_data (
                .clk     (clk),
                .enable  (take_slot & (free_slot == NUMBER)),
                .scan_en (scan_en),
                .d       ({joining ? joined_index : free_entry, miss_tag, miss_suffix}),
                .q       (slot_data[index*SLOT_WIDTH +: SLOT_WIDTH])
            );
        end
    endgenerate

    // Fill broadcast to the waiting slots, one cycle after the fill
    reg                  broadcast_valid;
    reg [ENTRY_BITS-1:0] broadcast_entry;
    reg [15:0]           broadcast_suffix;
    reg [15:0]           broadcast_mask;

    always @(posedge clk) begin
        if (!rst_n) begin
            broadcast_valid <= 1'b0;
        end else begin
            broadcast_valid <= ~fill_stray;
        end
        broadcast_entry <= fill_entry;
        broadcast_suffix <= fill_suffix;
        broadcast_mask <= fill_mask;
    end

    reg [SLOTS-1:0] broadcast_hit;

    always @(*) begin
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin
            broadcast_hit[slot] = broadcast_valid & slot_valid[slot] & ~slot_answered[slot] & ~slot_late[slot]
                                & (slot_data[slot*SLOT_WIDTH+24 +: ENTRY_BITS] == broadcast_entry)
                                & ~|((slot_data[slot*SLOT_WIDTH +: 16] ^ broadcast_suffix) & broadcast_mask);
        end
    end

    // Answers, slots picked in turn a cycle before loading
    reg  [SLOTS-1:0]      answered;
    reg  [SLOTS-1:0]      answered_after;
    reg                   pick_valid;
    reg  [SLOT_BITS-1:0]  pick_slot;
    reg  [SLOT_BITS-1:0]  next_pick;
    reg  [SLOT_BITS-1:0]  next_pick_after;
    wire [ENTRY_BITS-1:0] pick_entry;
    wire                  answer_load;

    always @(*) begin
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin
            answered[slot] = slot_valid[slot] & slot_answered[slot] & ~(pick_valid & (pick_slot == slot[SLOT_BITS-1:0]));
            answered_after[slot] = answered[slot] & (slot > pick_slot);
        end
        next_pick = {SLOT_BITS{1'b0}};
        next_pick_after = {SLOT_BITS{1'b0}};
        for (slot = SLOTS - 1; slot >= 0; slot = slot - 1) begin
            if (answered[slot]) begin
                next_pick = slot[SLOT_BITS-1:0];
            end
            if (answered_after[slot]) begin
                next_pick_after = slot[SLOT_BITS-1:0];
            end
        end
        if (|answered_after) begin
            next_pick = next_pick_after;
        end
    end

    assign answer_load = pick_valid & (~answer_valid | answer_taken);
    assign pick_entry = slot_data[pick_slot*SLOT_WIDTH+24 +: ENTRY_BITS];

    always @(posedge clk) begin
        if (!rst_n) begin
            pick_valid <= 1'b0;
            pick_slot <= {SLOT_BITS{1'b0}};
            answer_valid <= 1'b0;
        end else begin
            if (!pick_valid | answer_load) begin
                pick_valid <= |answered;
                if (|answered) begin
                    pick_slot <= next_pick;
                end
            end
            answer_valid <= answer_load | (answer_valid & ~answer_taken);
        end
    end

    prc_slice_register #(.WIDTH(40)) u_answer (
        .clk     (clk),
        .enable  (answer_load),
        .scan_en (scan_en),
        .d       ({slot_data[pick_slot*SLOT_WIDTH+16 +: 8], entry_answer[pick_entry*53 +: 32]}),
        .q       ({answer_tag, answer_result})
    );

    // Search issue, entries picked in turn a cycle before sending
    reg  [MISS_ENTRIES-1:0] search_waiting;
    reg  [MISS_ENTRIES-1:0] search_waiting_after;
    reg                     issue_valid;
    reg  [ENTRY_BITS-1:0]   issue_entry;
    reg  [ENTRY_BITS-1:0]   next_issue;
    reg  [ENTRY_BITS-1:0]   next_issue_after;
    reg  [2:0]              credits;
    reg                     searched;
    wire                    issue;
    wire [60:0]             issue_prefix;
    wire [SLOT_BITS-1:0]    issue_slot;
    wire [15:0]             issue_suffix;
    wire [76:0]             issue_key;

    always @(*) begin
        for (entry = 0; entry < MISS_ENTRIES; entry = entry + 1) begin
            search_waiting[entry] = entry_valid[entry] & (entry_state[2*entry +: 2] == PENDING)
                                  & ~(issue_valid & (issue_entry == entry[ENTRY_BITS-1:0]));
            search_waiting_after[entry] = search_waiting[entry] & (entry > issue_entry);
        end
        next_issue = {ENTRY_BITS{1'b0}};
        next_issue_after = {ENTRY_BITS{1'b0}};
        for (entry = MISS_ENTRIES - 1; entry >= 0; entry = entry - 1) begin
            if (search_waiting[entry]) begin
                next_issue = entry[ENTRY_BITS-1:0];
            end
            if (search_waiting_after[entry]) begin
                next_issue_after = entry[ENTRY_BITS-1:0];
            end
        end
        if (|search_waiting_after) begin
            next_issue = next_issue_after;
        end
    end

    assign issue = issue_valid & (credits != 3'd0);
    assign issue_prefix = entry_prefix[issue_entry*61 +: 61];
    assign issue_slot = entry_search_slot[issue_entry*SLOT_BITS +: SLOT_BITS];
    assign issue_suffix = slot_data[issue_slot*SLOT_WIDTH +: 16];
    assign issue_key = {issue_prefix[60:24], issue_prefix[48] ? {issue_prefix[23:0], issue_suffix} : {issue_suffix[15:8], 32'd0}};

    always @(posedge clk) begin
        if (!rst_n) begin
            searched <= 1'b0;
            issue_valid <= 1'b0;
            issue_entry <= {ENTRY_BITS{1'b0}};
            credits <= SEARCH_CREDITS;
        end else begin
            searched <= issue;
            if (!issue_valid | issue) begin
                issue_valid <= |search_waiting;
                if (|search_waiting) begin
                    issue_entry <= next_issue;
                end
            end
            credits <= credits - {2'd0, issue} + {2'd0, srch_credit};
        end
    end

    prc_slice_register #(.WIDTH(78)) u_search (
        .clk     (clk),
        .enable  (issue),
        .scan_en (scan_en),
        .d       ({issue_key, entry_repeat[issue_entry]}),
        .q       ({srch_key, srch_repeat})
    );

    assign srch_valid = searched & rst_n;

    // Finished entries search again or retire, one a cycle in turn
    reg  [MISS_ENTRIES-1:0] finished;
    reg  [MISS_ENTRIES-1:0] finished_after;
    reg  [ENTRY_BITS-1:0]   next_candidate;
    reg  [ENTRY_BITS-1:0]   next_candidate_after;
    reg                     candidate_valid;
    reg  [ENTRY_BITS-1:0]   candidate_entry;

    always @(*) begin
        for (entry = 0; entry < MISS_ENTRIES; entry = entry + 1) begin
            finished[entry] = entry_valid[entry] & (entry_state[2*entry +: 2] == DONE)
                            & ~(candidate_valid & (candidate_entry == entry[ENTRY_BITS-1:0]));
            finished_after[entry] = finished[entry] & (entry > candidate_entry);
        end
        next_candidate = {ENTRY_BITS{1'b0}};
        next_candidate_after = {ENTRY_BITS{1'b0}};
        for (entry = MISS_ENTRIES - 1; entry >= 0; entry = entry - 1) begin
            if (finished[entry]) begin
                next_candidate = entry[ENTRY_BITS-1:0];
            end
            if (finished_after[entry]) begin
                next_candidate_after = entry[ENTRY_BITS-1:0];
            end
        end
        if (|finished_after) begin
            next_candidate = next_candidate_after;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            candidate_valid <= 1'b0;
            candidate_entry <= {ENTRY_BITS{1'b0}};
        end else begin
            candidate_valid <= |finished;
            if (|finished) begin
                candidate_entry <= next_candidate;
            end
        end
    end

    reg [SLOTS-1:0]     candidate_slots;
    reg [SLOTS-1:0]     candidate_waiting;
    reg [SLOT_BITS-1:0] research_slot;
    wire                candidate_done;
    wire                act;
    wire                research;
    wire                retire;

    always @(*) begin
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin
            candidate_slots[slot] = slot_valid[slot] & (slot_data[slot*SLOT_WIDTH+24 +: ENTRY_BITS] == candidate_entry);
            candidate_waiting[slot] = candidate_slots[slot] & ~slot_answered[slot];
        end
        research_slot = {SLOT_BITS{1'b0}};
        for (slot = SLOTS - 1; slot >= 0; slot = slot - 1) begin
            if (candidate_waiting[slot]) begin
                research_slot = slot[SLOT_BITS-1:0];
            end
        end
    end

    // Answers still to send hold the entry, because a new fill would overwrite their result
    assign candidate_done = entry_valid[candidate_entry] & (entry_state[2*candidate_entry +: 2] == DONE);
    assign act = candidate_valid & candidate_done & ~|(candidate_slots & slot_answered) & ~(joining & (joined_index == candidate_entry));
    assign research = act & |candidate_waiting;
    assign retire = act & ~|candidate_waiting;

    // Entry state
    always @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= {MISS_ENTRIES{1'b0}};
            entry_state <= {2*MISS_ENTRIES{1'b0}};
            entry_mark <= {MISS_ENTRIES{1'b0}};
            entry_repeat <= {MISS_ENTRIES{1'b0}};
        end else begin
            for (entry = 0; entry < MISS_ENTRIES; entry = entry + 1) begin
                if (allocate & (free_entry == entry[ENTRY_BITS-1:0])) begin
                    entry_valid[entry] <= 1'b1;
                    entry_state[2*entry +: 2] <= PENDING;
                    entry_mark[entry] <= 1'b0;
                    entry_repeat[entry] <= 1'b0;
                end
                if (issue & (issue_entry == entry[ENTRY_BITS-1:0])) begin
                    entry_state[2*entry +: 2] <= SEARCHING;
                end
                if (fill_target[entry]) begin
                    entry_state[2*entry +: 2] <= FILLED;
                end
                if (entry_marking[entry] | (fill_target[entry] & fu_noinstall)) begin
                    entry_mark[entry] <= 1'b1;
                end
                if ((fill_drop_valid & (fill_drop_entry == entry[ENTRY_BITS-1:0])) | (fill_done_valid & (fill_done_entry == entry[ENTRY_BITS-1:0]))) begin
                    entry_state[2*entry +: 2] <= DONE;
                end

                // The new search reaches the top after any update applied so far, so it needs no mark
                if (research & (candidate_entry == entry[ENTRY_BITS-1:0])) begin
                    entry_state[2*entry +: 2] <= PENDING;
                    entry_mark[entry] <= 1'b0;
                    entry_repeat[entry] <= 1'b1;
                end
                if (retire & (candidate_entry == entry[ENTRY_BITS-1:0])) begin
                    entry_valid[entry] <= 1'b0;
                end
            end
        end
    end

    // Search slot and the ways seen invalid by the miss that opened the entry.
    // Like the prefix, they are written into the free entry on every miss, so the enables wait for no compare.
    always @(posedge clk) begin
        for (entry = 0; entry < MISS_ENTRIES; entry = entry + 1) begin
            if (miss_valid & (free_entry == entry[ENTRY_BITS-1:0])) begin
                entry_search_slot[entry*SLOT_BITS +: SLOT_BITS] <= free_slot;
                entry_free_ways[entry*4 +: 4] <= miss_free_ways;
            end
            if (research & (candidate_entry == entry[ENTRY_BITS-1:0])) begin
                entry_search_slot[entry*SLOT_BITS +: SLOT_BITS] <= research_slot;
            end
            if (fill_done_valid & (fill_done_entry == entry[ENTRY_BITS-1:0])) begin
                entry_free_ways[entry*4 +: 4] <= entry_free_ways[entry*4 +: 4] & ~(4'd1 << fill_done_way);
            end
        end
    end

    // Slot state
    always @(posedge clk) begin
        if (!rst_n) begin
            slot_valid <= {SLOTS{1'b0}};
            slot_answered <= {SLOTS{1'b0}};
            slot_late <= {SLOTS{1'b0}};
        end else begin
            for (slot = 0; slot < SLOTS; slot = slot + 1) begin
                if (take_slot & (free_slot == slot[SLOT_BITS-1:0])) begin
                    slot_valid[slot] <= 1'b1;
                    slot_answered[slot] <= join_answered;
                    slot_late[slot] <= join_late;
                end
                if (broadcast_hit[slot]) begin
                    slot_answered[slot] <= 1'b1;
                end
                if (research & candidate_slots[slot]) begin
                    slot_late[slot] <= 1'b0;
                end
                if (answer_load & (pick_slot == slot[SLOT_BITS-1:0])) begin
                    slot_valid[slot] <= 1'b0;
                end
            end
        end
    end

    // Room for every lookup in flight
    reg [5:0] free_entries;
    reg [6:0] free_slots;

    always @(posedge clk) begin
        if (!rst_n) begin
            free_entries <= ENTRY_COUNT;
            free_slots <= SLOT_COUNT;
        end else begin
            free_entries <= free_entries - {5'd0, allocate} + {5'd0, retire};
            free_slots <= free_slots - {6'd0, take_slot} + {6'd0, answer_load};
        end
    end

    assign miss_room = (free_entries > {3'd0, in_flight}) & (free_slots > {4'd0, in_flight});

endmodule
