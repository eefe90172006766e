// Fill return. TCAM answers are matched to their merge entry and sent as fills,
// in the order they arrived, to every slice in the entry's mask once each of
// those slices holds a fill credit. Update messages take the channel first, and
// no fill goes out in the cycle after either, while the update marks the merge
// table, so every fill behind an update carries its mark.
module prc_top_fill_return (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // Answers from the west input register: identifier, length, result
    input  wire         answer_valid,
    input  wire [43:0]  answer_data,
    output wire [2:0]   answer_count,
    output wire         answer_pop,

    // Merge table
    output wire [4:0]   answer_id,
    output wire         answer_set,
    input  wire         answer_expected,
    output wire [4:0]   read_id,
    input  wire [76:0]  read_key,
    input  wire [7:0]   read_mask,
    output wire [4:0]   issue_id,
    input  wire         issue_marked,
    output wire         release_valid,

    // Update messages
    input  wire         update_valid,
    input  wire [1:0]   update_kind,
    input  wire [76:0]  update_key,
    input  wire [6:0]   update_length,
    input  wire [3:0]   update_epoch,
    input  wire [3:0]   epoch,
    input  wire         marking,

    // Fill credits and the channel
    input  wire [7:0]   credit_return,
    output reg  [7:0]   channel_valid,
    output reg  [122:0] channel_data
);

    localparam FILL_CREDITS = 3'd4;

    wire        head_valid;
    wire [43:0] head_data;
    wire        load;
    wire        issue;
    wire        stage_clk;
    wire        channel_clk;
    wire        family;
    wire [6:0]  head_length;
    wire        length_valid;
    wire [7:0]  credit_ok;
    reg         stage_valid;
    reg  [4:0]  stage_id;
    reg  [76:0] stage_key;
    reg  [7:0]  stage_mask;
    reg  [6:0]  stage_length;
    reg  [31:0] stage_result;

    // Answer queue. An answer for an identifier that is not waiting is dropped,
    // and the west ports send an answer only when the queue will have room for it.
    assign answer_id = answer_data[43:39];
    assign answer_set = answer_valid && answer_expected;

    prc_top_queue #(
        .WIDTH        (44),
        .ADDRESS_BITS (2)
    ) u_answer_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push_valid (answer_set),
        .push_ready (),
        .push_data  (answer_data),
        .pop_valid  (head_valid),
        .pop_ready  (!stage_valid || issue),
        .pop_data   (head_data),
        .occupancy  (answer_count)
    );

    assign answer_pop = load;

    // Stage the head with its entry's key and slice mask
    assign read_id = head_data[43:39];
    assign load = head_valid && (!stage_valid || issue);
    assign family = read_key[64];
    assign head_length = head_data[38:32];
    assign length_valid = family ? (head_length >= 7'd48 && head_length <= 7'd64) : (head_length >= 7'd24 && head_length <= 7'd32);

    prc_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    // A length outside the family's range is taken as the full length
    always @(posedge stage_clk) begin
        stage_id <= read_id;
        stage_key <= read_key;
        stage_mask <= read_mask;
        stage_result <= head_data[31:0];
        if (length_valid) begin
            stage_length <= head_length;
        end else if (family) begin
            stage_length <= 7'd64;
        end else begin
            stage_length <= 7'd32;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
        end else if (load) begin
            stage_valid <= 1'b1;
        end else if (issue) begin
            stage_valid <= 1'b0;
        end
    end

    // Fill credits, one counter for each slice
    genvar slice;
    generate
        for (slice = 0; slice < 8; slice = slice + 1) begin : g_credit
            reg  [2:0] credit;
            wire       spend;

            assign spend = issue && stage_mask[slice];
            assign credit_ok[slice] = (credit != 3'd0) || !stage_mask[slice];

            always @(posedge clk) begin
                if (!rst_n) begin
                    credit <= FILL_CREDITS;
                end else if (spend && !credit_return[slice]) begin
                    credit <= credit - 3'd1;
                end else if (!spend && credit_return[slice]) begin
                    credit <= credit + 3'd1;
                end
            end
        end
    endgenerate

    // Update messages go first, and the mark is read in the cycle the fill goes out
    assign issue = stage_valid && (credit_ok == 8'hff) && !update_valid && !marking;
    assign issue_id = stage_id;
    assign release_valid = issue;

    prc_clock_gate u_channel_gate (
        .clk         (clk),
        .enable      (update_valid || issue),
        .test_enable (scan_en),
        .gated_clk   (channel_clk)
    );

    always @(posedge channel_clk) begin
        if (update_valid) begin
            channel_data <= {update_kind, update_key, update_length, 32'd0, 1'b0, update_epoch};
        end else begin
            channel_data <= {2'd0, stage_key, stage_length, stage_result, issue_marked, epoch};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            channel_valid <= 8'd0;
        end else if (update_valid) begin
            channel_valid <= 8'hff;
        end else if (issue) begin
            channel_valid <= stage_mask;
        end else begin
            channel_valid <= 8'd0;
        end
    end

endmodule
