// Fill and invalidate writer. Set clears and epoch changes take effect in the
// cycle they arrive, and fills wait in a queue of four against the top's
// credits. Fills, cleared sets and sweep sets are written in turn in the
// cycles that the lookup pipeline leaves free. A clear marks its set in the
// pending-clear map until a whole-set write has reached it.
module prc_slice_writer #(
    parameter MISS_ENTRIES = 16,
    parameter ENTRY_BITS = 4
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    scan_en,

    // Fill and update channel
    input  wire                    fu_valid,
    input  wire [1:0]              fu_kind,
    input  wire [76:0]             fu_key,
    input  wire [6:0]              fu_length,
    input  wire [31:0]             fu_result,
    input  wire [3:0]              fu_epoch,
    output wire                    fu_credit,
    output wire [4:0]              fill_span,
    output wire                    update_applied,

    // Miss table
    input  wire [ENTRY_BITS-1:0]   fill_entry,
    input  wire                    fill_stray,
    input  wire                    fill_marked,
    input  wire                    fu_noinstall,
    input  wire [3:0]              fill_free_ways,
    input  wire [MISS_ENTRIES-1:0] entry_marking,
    output wire                    fill_drop_valid,
    output wire [ENTRY_BITS-1:0]   fill_drop_entry,

    // SRAM port
    input  wire                    write_slot,
    output wire                    write_execute,
    output wire [7:0]              write_set,
    output wire [3:0]              write_ways,
    output wire [120:0]            write_word,
    output wire                    write_fill,
    output wire                    write_invalidate,
    output wire [1:0]              write_way,
    output wire [ENTRY_BITS-1:0]   write_entry,
    output wire [7:0]              victim_set,
    input  wire [1:0]              victim_way,

    // Checks for the lookup pipeline
    input  wire [7:0]              map_set,
    output wire                    map_pending,
    output reg  [3:0]              current_epoch,
    output reg                     clear_last_valid,
    output reg  [7:0]              clear_last_set,
    output reg                     bump_last,

    // Scheduling and status
    output wire                    write_pending,
    output wire                    lookup_enable,
    output wire                    sweep_done,
    output wire [3:0]              sweep_epoch
);

    localparam QUEUE_WIDTH = 77 + 7 + 32 + ENTRY_BITS + 1 + 8 + 4;

    genvar position;
    genvar slot;
    integer index;

    // Messages
    wire       fill_message;
    wire       clear_message;
    wire       bump_message;
    wire [7:0] fu_set;

    assign fill_message = fu_valid & (fu_kind == 2'd0);
    assign clear_message = fu_valid & (fu_kind == 2'd1);
    assign bump_message = fu_valid & (fu_kind == 2'd2);
    assign update_applied = clear_message | bump_message;

    prc_hash u_hash (
        .key (fu_key),
        .set (fu_set)
    );

    // A length outside the family's range caches the searched address alone
    wire       family;
    wire       length_valid;
    wire [6:0] fill_length;

    assign family = fu_key[64];
    assign length_valid = family ? (fu_length >= 7'd48) & (fu_length <= 7'd64) : (fu_length >= 7'd24) & (fu_length <= 7'd32);
    assign fill_length = length_valid ? fu_length : (family ? 7'd64 : 7'd32);

    // Range bits after the index. Taken modulo 32, lengths 48 to 64 give 0 to 16 and 24 to 32 give 0 to 8.
    assign fill_span = fill_length[4:0] - (family ? 5'd16 : 5'd24);

    // Epoch and the last update, for the L3 and L4 rechecks
    always @(posedge clk) begin
        if (!rst_n) begin
            current_epoch <= 4'd0;
            clear_last_valid <= 1'b0;
            bump_last <= 1'b0;
        end else begin
            if (bump_message) begin
                current_epoch <= fu_epoch;
            end
            clear_last_valid <= clear_message;
            bump_last <= bump_message;
        end
        clear_last_set <= fu_set;
    end

    // Pending-clear map
    reg  [255:0] pending;
    wire [255:0] pending_next;
    wire [255:0] clear_decode;
    wire [255:0] written_decode;

    // Decoded only when a clear or whole-set write is present, so that an
    // unknown set address in an idle cycle cannot reach the map in four-state
    // simulation
    assign clear_decode = clear_message ? (256'd1 << fu_set) : 256'd0;
    assign written_decode = write_invalidate ? (256'd1 << write_set) : 256'd0;
    assign pending_next = (pending & ~written_decode) | clear_decode;
    assign map_pending = pending[map_set];

    always @(posedge clk) begin
        if (!rst_n) begin
            pending <= 256'd0;
        end else begin
            pending <= pending_next;
        end
    end

    // Next clear, the lowest pending set, chosen again a cycle after each clear write
    reg  [15:0] group_pending;
    reg  [3:0]  first_group;
    reg  [15:0] group_bits;
    reg  [3:0]  first_bit;
    reg         clear_valid;
    reg  [7:0]  clear_set;
    wire        clear_write;

    always @(*) begin
        for (index = 0; index < 16; index = index + 1) begin
            group_pending[index] = |pending[index*16 +: 16];
        end
        first_group = 4'd0;
        for (index = 15; index >= 0; index = index - 1) begin
            if (group_pending[index]) begin
                first_group = index[3:0];
            end
        end
        group_bits = pending[first_group*16 +: 16];
        first_bit = 4'd0;
        for (index = 15; index >= 0; index = index - 1) begin
            if (group_bits[index]) begin
                first_bit = index[3:0];
            end
        end
    end

    // A candidate that a sweep has written meanwhile is written once more
    always @(posedge clk) begin
        if (!rst_n) begin
            clear_valid <= 1'b0;
            clear_set <= 8'd0;
        end else if (clear_write) begin
            clear_valid <= 1'b0;
        end else if (!clear_valid) begin
            clear_valid <= |group_pending;
            clear_set <= {first_group, first_bit};
        end
    end

    // Sweep after reset and after each epoch change
    reg       sweep_active;
    reg [7:0] sweep_set;
    reg [3:0] sweep_started_epoch;
    reg       sweep_finished;
    reg       enabled;
    reg       choose_sweep;
    reg       choose_clear;
    reg       choose_fill;
    wire      sweep_write;
    wire      sweep_last;

    assign sweep_write = write_execute & choose_sweep;
    assign sweep_last = sweep_write & (sweep_set == 8'hFF) & ~bump_message;

    always @(posedge clk) begin
        if (!rst_n) begin
            sweep_active <= 1'b1;
            sweep_set <= 8'd0;
            sweep_started_epoch <= 4'd0;
            sweep_finished <= 1'b0;
            enabled <= 1'b0;
        end else begin
            sweep_finished <= sweep_last;
            if (bump_message) begin
                sweep_active <= 1'b1;
                sweep_set <= 8'd0;
                sweep_started_epoch <= fu_epoch;
            end else if (sweep_write) begin
                sweep_set <= sweep_set + 8'd1;
                if (sweep_last) begin
                    sweep_active <= 1'b0;
                end
            end
            if (sweep_last) begin
                enabled <= 1'b1;
            end
        end
    end

    assign lookup_enable = enabled | sweep_last;
    assign sweep_done = sweep_finished & rst_n;
    assign sweep_epoch = sweep_started_epoch;

    // Write queue
    reg  [1:0]               queue_head;
    reg  [1:0]               queue_tail;
    reg  [2:0]               queue_count;
    reg  [3:0]               queue_drop;
    wire [4*QUEUE_WIDTH-1:0] queue_slots;
    wire [QUEUE_WIDTH-1:0]   head;
    wire [76:0]              head_key;
    wire [6:0]               head_length;
    wire [31:0]              head_result;
    wire [ENTRY_BITS-1:0]    head_entry;
    wire                     head_stray;
    wire [7:0]               head_set;
    wire [3:0]               head_free_ways;
    wire                     head_valid;
    wire                     head_drop;
    wire                     pop;

    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : queue
            localparam [1:0] INDEX = slot;

            prc_slice_register #(.WIDTH(QUEUE_WIDTH)) u_slot (
                .clk     (clk),
                .enable  (fill_message & (queue_tail == INDEX)),
                .scan_en (scan_en),
                .d       ({fu_key, fill_length, fu_result, fill_entry, fill_stray, fu_set, fill_free_ways}),
                .q       (queue_slots[slot*QUEUE_WIDTH +: QUEUE_WIDTH])
            );
        end
    endgenerate

    assign head = queue_slots[queue_head*QUEUE_WIDTH +: QUEUE_WIDTH];
    assign {head_key, head_length, head_result, head_entry, head_stray, head_set, head_free_ways} = head;
    assign head_valid = queue_count != 3'd0;

    // A fill is dropped once its entry is marked, or if it found no entry
    always @(posedge clk) begin
        if (!rst_n) begin
            queue_drop <= 4'd0;
        end else begin
            for (index = 0; index < 4; index = index + 1) begin
                if (fill_message & (queue_tail == index[1:0])) begin
                    queue_drop[index] <= fill_stray | fill_marked | fu_noinstall;
                end else if (entry_marking[queue_slots[index*QUEUE_WIDTH+13 +: ENTRY_BITS]]) begin
                    queue_drop[index] <= 1'b1;
                end
            end
        end
    end

    assign head_drop = head_valid & queue_drop[queue_head];
    assign fill_drop_valid = head_drop & ~head_stray;
    assign fill_drop_entry = head_entry;

    // Way for the head fill, a cycle ahead. An invalid way seen by the miss goes first, then the tree's victim.
    reg [1:0] head_way;
    reg       head_way_ready;

    assign victim_set = head_set;

    always @(posedge clk) begin
        if (!rst_n) begin
            head_way_ready <= 1'b0;
        end else begin
            head_way_ready <= head_valid & ~pop;
        end
        head_way <= head_free_ways[0] ? 2'd0 :
                    head_free_ways[1] ? 2'd1 :
                    head_free_ways[2] ? 2'd2 :
                    head_free_ways[3] ? 2'd3 : victim_way;
    end

    // Tag of the head fill
    wire [63:0] tag_mask;
    wire [76:0] head_tag;

    assign tag_mask[63:40] = {24{1'b1}};

    generate
        for (position = 0; position < 40; position = position + 1) begin : length_mask
            localparam [6:0] THRESHOLD = 63 - position;
            assign tag_mask[position] = head_length > THRESHOLD;
        end
    endgenerate

    assign head_tag = {head_key[76:64], head_key[63:0] & tag_mask};

    // Sources taken in turn
    reg  [1:0] last_source;
    wire       sweep_request;
    wire       fill_request;

    assign sweep_request = sweep_active;
    assign fill_request = head_way_ready & ~head_drop;

    always @(*) begin
        choose_sweep = 1'b0;
        choose_clear = 1'b0;
        choose_fill = 1'b0;
        case (last_source)
            2'd0: begin
                if (clear_valid) begin
                    choose_clear = 1'b1;
                end else if (fill_request) begin
                    choose_fill = 1'b1;
                end else begin
                    choose_sweep = sweep_request;
                end
            end
            2'd1: begin
                if (fill_request) begin
                    choose_fill = 1'b1;
                end else if (sweep_request) begin
                    choose_sweep = 1'b1;
                end else begin
                    choose_clear = clear_valid;
                end
            end
            default: begin
                if (sweep_request) begin
                    choose_sweep = 1'b1;
                end else if (clear_valid) begin
                    choose_clear = 1'b1;
                end else begin
                    choose_fill = fill_request;
                end
            end
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            last_source <= 2'd0;
        end else if (write_execute) begin
            last_source <= {choose_fill, choose_clear};
        end
    end

    assign write_pending = sweep_request | clear_valid | fill_request;
    assign write_execute = write_pending & write_slot;
    assign write_set = choose_sweep ? sweep_set : (choose_clear ? clear_set : head_set);
    assign write_ways = choose_fill ? (4'd1 << head_way) : 4'hF;
    assign write_word = {choose_fill, head_tag, head_length, current_epoch, head_result};
    assign write_fill = write_execute & choose_fill;
    assign write_invalidate = write_execute & ~choose_fill;
    assign write_way = head_way;
    assign clear_write = write_execute & choose_clear;
    assign write_entry = head_entry;

    // Queue pointers and credits
    reg credit;

    assign pop = head_drop | write_fill;

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_head <= 2'd0;
            queue_tail <= 2'd0;
            queue_count <= 3'd0;
            credit <= 1'b0;
        end else begin
            if (fill_message) begin
                queue_tail <= queue_tail + 2'd1;
            end
            if (pop) begin
                queue_head <= queue_head + 2'd1;
            end
            queue_count <= queue_count + {2'd0, fill_message} - {2'd0, pop};
            credit <= pop;
        end
    end

    assign fu_credit = credit & rst_n;

endmodule
