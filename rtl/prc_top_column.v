// Column stage for the north slice (side 0) and the south slice (side 1) of
// one column. Each slice's searches wait in a queue as deep as its search
// credits, and a round robin moves them into the column register for the
// centre. A credit goes back as a search leaves its queue. The column also
// registers the channel and the slices' status on their way to and from the
// centre.
module prc_top_column (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // Searches from the two slices
    input  wire [1:0]   slice_search_valid,
    input  wire [153:0] slice_search_key,
    input  wire [1:0]   slice_search_repeat,
    output reg  [1:0]   slice_search_credit,

    // Column register toward the centre
    output reg          column_valid,
    output reg  [76:0]  column_key,
    output reg          column_repeat,
    output reg          column_south,
    input  wire         column_take,

    // Fill and update channel from the centre
    input  wire [1:0]   channel_valid_in,
    input  wire [122:0] channel_data_in,
    output reg  [1:0]   channel_valid,
    output reg  [122:0] channel_data,

    // Status from the two slices
    input  wire [1:0]   slice_fu_credit,
    input  wire [1:0]   slice_upd_done,
    input  wire [1:0]   slice_sweep_done,
    input  wire [7:0]   slice_sweep_epoch,
    input  wire [1:0]   slice_cnt_hit,
    input  wire [1:0]   slice_cnt_miss,
    output reg  [1:0]   fu_credit,
    output reg  [1:0]   upd_done,
    output reg  [1:0]   sweep_done,
    output reg  [7:0]   sweep_epoch,
    output reg  [1:0]   cnt_hit,
    output reg  [1:0]   cnt_miss
);

    wire [1:0]   queue_valid;
    wire [1:0]   queue_pop;
    wire [155:0] queue_data;
    wire         load;
    reg          last_south;
    wire         pick_south;
    wire         column_clk;
    wire         channel_clk;

    // One queue per slice, four deep to match the slice's four search credits
    genvar side;
    generate
        for (side = 0; side < 2; side = side + 1) begin : g_queue
            prc_top_queue #(
                .WIDTH        (78),
                .ADDRESS_BITS (2)
            ) u_queue (
                .clk        (clk),
                .rst_n      (rst_n),
                .scan_en    (scan_en),
                .push_valid (slice_search_valid[side]),
                .push_ready (),
                .push_data  ({slice_search_repeat[side], slice_search_key[77 * side +: 77]}),
                .pop_valid  (queue_valid[side]),
                .pop_ready  (queue_pop[side]),
                .pop_data   (queue_data[78 * side +: 78]),
                .occupancy  ()
            );
        end
    endgenerate

    // Round robin between north and south
    assign load = (queue_valid != 2'b00) && (!column_valid || column_take);
    assign pick_south = queue_valid[1] && (!queue_valid[0] || !last_south);
    assign queue_pop[0] = load && !pick_south;
    assign queue_pop[1] = load && pick_south;

    always @(posedge clk) begin
        if (!rst_n) begin
            column_valid <= 1'b0;
            last_south <= 1'b0;
            slice_search_credit <= 2'b00;
        end else begin
            if (load) begin
                column_valid <= 1'b1;
                last_south <= pick_south;
            end else if (column_take) begin
                column_valid <= 1'b0;
            end
            slice_search_credit <= queue_pop;
        end
    end

    // Column register
    prc_clock_gate u_column_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (column_clk)
    );

    always @(posedge column_clk) begin
        column_south <= pick_south;
        if (pick_south) begin
            column_key <= queue_data[154:78];
            column_repeat <= queue_data[155];
        end else begin
            column_key <= queue_data[76:0];
            column_repeat <= queue_data[77];
        end
    end

    // Channel copy for the column
    prc_clock_gate u_channel_gate (
        .clk         (clk),
        .enable      (channel_valid_in != 2'b00),
        .test_enable (scan_en),
        .gated_clk   (channel_clk)
    );

    always @(posedge channel_clk) begin
        channel_data <= channel_data_in;
    end

    // Valid bits and status
    always @(posedge clk) begin
        if (!rst_n) begin
            channel_valid <= 2'b00;
            fu_credit <= 2'b00;
            upd_done <= 2'b00;
            sweep_done <= 2'b00;
            cnt_hit <= 2'b00;
            cnt_miss <= 2'b00;
        end else begin
            channel_valid <= channel_valid_in;
            fu_credit <= slice_fu_credit;
            upd_done <= slice_upd_done;
            sweep_done <= slice_sweep_done;
            cnt_hit <= slice_cnt_hit;
            cnt_miss <= slice_cnt_miss;
        end
    end

    always @(posedge clk) begin
        sweep_epoch <= slice_sweep_epoch;
    end

endmodule
