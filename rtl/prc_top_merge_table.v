// Merge table with one entry for each of the 32 TCAM identifiers. A search is
// compared in one cycle and acts in the next. It joins an open entry of its
// index prefix that has neither an answer nor an update mark, or else takes the
// lowest free entry and queues a TCAM search (a repeat search always does).
// Updates use the same comparators to mark the entries they overlap, and an
// entry is freed when its fill goes out.
module prc_top_merge_table (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // Search in the arbiter's register, and the one it loads in this cycle
    input  wire         search_load,
    input  wire [76:16] search_next_key,
    input  wire         search_valid,
    input  wire [76:0]  search_key,
    input  wire         search_repeat,
    input  wire [2:0]   search_slice,
    output wire         search_consume,
    output reg          merge_pulse,

    // TCAM searches toward the west ports
    output wire         tcam_valid,
    input  wire         tcam_ready,
    output wire [81:0]  tcam_data,

    // Update from the west ports, marking in the next cycle
    input  wire         update_load,
    input  wire [76:16] update_key,
    input  wire [6:0]   update_length,
    output reg          marking,

    // Answers
    input  wire [4:0]   answer_id,
    input  wire         answer_set,
    output wire         answer_expected,

    // Fill read and release
    input  wire [4:0]   read_id,
    output wire [76:0]  read_key,
    output wire [7:0]   read_mask,
    input  wire [4:0]   issue_id,
    output wire         issue_marked,
    input  wire         release_valid
);

    reg  [31:0] open;
    reg  [31:0] answered;
    reg  [31:0] marked;
    wire [31:0] equal;
    wire [31:0] eligible;
    reg  [60:0] compare_key;
    reg  [47:0] compare_mask;
    wire [47:0] mark_mask;
    wire        compare_clk;
    wire        same_as_acting;
    reg         act_valid;
    reg  [76:0] act_key;
    reg  [7:0]  act_slice_bit;
    reg  [31:0] act_match;
    wire        act_clk;
    wire        act_consume;
    wire [31:0] act_candidates;
    wire [31:0] merge_first;
    wire        merged;
    wire [31:0] free_first;
    wire [31:0] allocate;
    wire [31:0] merge_entry;
    wire [31:0] release_entry;
    wire [31:0] answer_entry;
    wire        free_any;
    wire        queue_ready;
    reg  [4:0]  allocate_id;
    wire [76:0] entry_key [0:31];
    wire [7:0]  entry_mask [0:31];
    integer     position;

    // Overlap with an update: first min(length, index length) destination bits
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 48; bit_index = bit_index + 1) begin : g_mark_mask
            assign mark_mask[47 - bit_index] = (update_length > bit_index) && (update_key[64] || bit_index < 24);
        end
    endgenerate

    // Compare register: VRF, family and destination bits 63:16, with the mask
    // of the index or of the update. After an update it returns to the search
    // still waiting in the arbiter's register.
    always @(posedge clk) begin
        if (!rst_n) begin
            marking <= 1'b0;
        end else begin
            marking <= update_load;
        end
    end

    prc_clock_gate u_compare_gate (
        .clk         (clk),
        .enable      (update_load || search_load || marking),
        .test_enable (scan_en),
        .gated_clk   (compare_clk)
    );

    always @(posedge compare_clk) begin
        if (update_load) begin
            compare_key <= update_key[76:16];
            compare_mask <= mark_mask;
        end else if (search_load) begin
            compare_key <= search_next_key[76:16];
            compare_mask <= {24'hffffff, {24{search_next_key[64]}}};
        end else begin
            compare_key <= search_key[76:16];
            compare_mask <= {24'hffffff, {24{search_key[64]}}};
        end
    end

    // Compare stage. A search moves on to the act stage when that stage is free
    // or acting in the same cycle.
    assign eligible = open & ~answered & ~marked;
    assign search_consume = search_valid && !marking && (!act_valid || act_consume);

    // The search that acts in this cycle may open an entry of the same prefix,
    // which the table can't show yet
    assign same_as_acting = (act_key[76:64] == compare_key[60:48]) && (((act_key[63:16] ^ compare_key[47:0]) & compare_mask) == 48'd0);

    // Act stage
    always @(posedge clk) begin
        if (!rst_n) begin
            act_valid <= 1'b0;
        end else if (search_consume) begin
            act_valid <= 1'b1;
        end else if (act_consume) begin
            act_valid <= 1'b0;
        end
    end

    prc_clock_gate u_act_gate (
        .clk         (clk),
        .enable      (search_consume),
        .test_enable (scan_en),
        .gated_clk   (act_clk)
    );

    always @(posedge act_clk) begin
        act_key <= search_key;
        act_slice_bit <= 8'd1 << search_slice;
        if (search_repeat) begin
            act_match <= 32'd0;
        end else if (act_consume && !merged && same_as_acting) begin
            act_match <= (eligible & equal) | free_first;
        end else begin
            act_match <= eligible & equal;
        end
    end

    // A search acts only while a free entry and queue space exist, so that the
    // match result never holds up the stages before it
    assign free_any = (open != 32'hffffffff);
    assign act_consume = act_valid && free_any && queue_ready;
    assign act_candidates = act_match & eligible;
    assign merge_first = act_candidates & (~act_candidates + 32'd1);
    assign merged = (act_candidates != 32'd0);
    assign free_first = ~open & (open + 32'd1);
    assign merge_entry = act_consume ? merge_first : 32'd0;
    assign allocate = (act_consume && !merged) ? free_first : 32'd0;

    always @(*) begin
        allocate_id = 5'd0;
        for (position = 0; position < 32; position = position + 1) begin
            if (free_first[position]) begin
                allocate_id = position[4:0];
            end
        end
    end

    assign release_entry = release_valid ? (32'd1 << issue_id) : 32'd0;
    assign answer_entry = answer_set ? (32'd1 << answer_id) : 32'd0;

    // Entries
    genvar entry;
    generate
        for (entry = 0; entry < 32; entry = entry + 1) begin : g_entry
            wire        key_clk;
            reg  [76:0] key;
            reg  [7:0]  mask;

            prc_clock_gate u_key_gate (
                .clk         (clk),
                .enable      (allocate[entry]),
                .test_enable (scan_en),
                .gated_clk   (key_clk)
            );

            always @(posedge key_clk) begin
                key <= act_key;
            end

            assign equal[entry] = (key[76:64] == compare_key[60:48]) && (((key[63:16] ^ compare_key[47:0]) & compare_mask) == 48'd0);

            always @(posedge clk) begin
                if (allocate[entry]) begin
                    mask <= act_slice_bit;
                end else if (merge_entry[entry]) begin
                    mask <= mask | act_slice_bit;
                end
            end

            assign entry_key[entry] = key;
            assign entry_mask[entry] = mask;
        end
    endgenerate

    // Entry state
    always @(posedge clk) begin
        if (!rst_n) begin
            open <= 32'd0;
            answered <= 32'd0;
            marked <= 32'd0;
            merge_pulse <= 1'b0;
        end else begin
            open <= (open | allocate) & ~release_entry;
            answered <= (answered | answer_entry) & ~allocate;
            marked <= (marked | (marking ? (open & equal) : 32'd0)) & ~allocate;
            merge_pulse <= act_consume && merged;
        end
    end

    // TCAM search queue, identifier above key
    prc_top_queue #(
        .WIDTH        (82),
        .ADDRESS_BITS (1)
    ) u_tcam_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push_valid (act_consume && !merged),
        .push_ready (queue_ready),
        .push_data  ({allocate_id, act_key}),
        .pop_valid  (tcam_valid),
        .pop_ready  (tcam_ready),
        .pop_data   (tcam_data),
        .occupancy  ()
    );

    // Read ports
    assign answer_expected = open[answer_id] && !answered[answer_id];
    assign read_key = entry_key[read_id];
    assign read_mask = entry_mask[read_id];
    assign issue_marked = marked[issue_id];

endmodule
