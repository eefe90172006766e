// Logic added to the core registers for SEARCH_LIMIT: write data bits 5:1,
// the register itself and its read path. Inputs are flip-flop outputs of
// release 1.0, inverted as its flip-flops give them.
module prc_eco_registers (
    input  wire       clk,
    input  wire       reset,
    input  wire       request_sync_n,
    input  wire       armed_n,
    input  wire       busy_n,
    input  wire       acknowledge_n,
    input  wire       write_n,
    input  wire [4:0] index_n,
    input  wire       data_low_n,
    input  wire [5:1] request_data,

    // Read data register inputs as release 1.0 computes them
    input  wire [5:0] read_data_next,
    output wire [5:0] read_data_next_with_limit,
    output reg  [5:0] search_limit
);

    reg  [5:1] data;
    wire       start;
    wire       selected;
    wire [5:0] value;
    wire       limit_valid;

    assign start = !request_sync_n && !armed_n && busy_n && acknowledge_n;
    assign selected = !busy_n && (index_n == 5'b10111);
    assign value = {data, !data_low_n};
    assign limit_valid = value[5] ? (value[4:0] == 5'd0) : (value[4:0] != 5'd0);

    always @(posedge clk) begin
        if (start) begin
            data <= request_data;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            search_limit <= 6'd32;
        end else if (selected && !write_n && limit_valid) begin
            search_limit <= value;
        end
    end

    assign read_data_next_with_limit = read_data_next | ({6{selected && write_n}} & search_limit);

endmodule
