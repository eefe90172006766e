// Centre search arbiter: 4-to-1 round robin over the column registers
module prc_top_arbiter (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // Column registers
    input  wire [3:0]   column_valid,
    input  wire [307:0] column_key,
    input  wire [3:0]   column_repeat,
    input  wire [3:0]   column_south,
    output wire [3:0]   column_take,

    // Centre search register, and the search loaded into it in this cycle
    output wire         search_load,
    output wire [76:16] search_next_key,
    output reg          search_valid,
    output reg  [76:0]  search_key,
    output reg          search_repeat,
    output reg  [2:0]   search_slice,
    input  wire         search_consume
);

    reg  [3:0] last_grant;
    wire [3:0] above_last;
    wire [3:0] valid_above;
    wire [3:0] grant;
    wire       load;
    wire       search_clk;
    reg  [1:0] grant_column;

    // Lowest valid column above the last grant, else the lowest valid column
    assign above_last = ~((last_grant - 4'd1) | last_grant);
    assign valid_above = column_valid & above_last;
    assign grant = (valid_above != 4'b0000) ? (valid_above & (~valid_above + 4'd1)) : (column_valid & (~column_valid + 4'd1));

    assign load = (column_valid != 4'b0000) && (!search_valid || search_consume);
    assign column_take = load ? grant : 4'b0000;

    always @(*) begin
        case (grant)
            4'b0010: grant_column = 2'd1;
            4'b0100: grant_column = 2'd2;
            4'b1000: grant_column = 2'd3;
            default: grant_column = 2'd0;
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            search_valid <= 1'b0;
            last_grant <= 4'b1000;
        end else begin
            if (load) begin
                search_valid <= 1'b1;
                last_grant <= grant;
            end else if (search_consume) begin
                search_valid <= 1'b0;
            end
        end
    end

    // Centre search register
    prc_clock_gate u_search_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (search_clk)
    );

    assign search_load = load;
    assign search_next_key = column_key[77 * grant_column + 16 +: 61];

    always @(posedge search_clk) begin
        search_key <= column_key[77 * grant_column +: 77];
        search_repeat <= column_repeat[grant_column];
        search_slice <= {column_south[grant_column], grant_column};
    end

endmodule
