// Logic added to the merge table for the search limit: the open-entry count,
// the registered limit flag, and the queue-ready and full-flag terms that it
// gates. Inputs are taken at flip-flop and clock-gate pins of release 1.0.
module prc_eco_merge_table (
    input  wire       clk,
    input  wire       reset,

    // Entry opened: the enables of the search queue's two entry clock gates
    input  wire       entry0_push,
    input  wire       entry1_push,

    // Entry released: a fill issued, which enables the fill channel's clock
    // gate in a cycle without an update message
    input  wire       channel_load,
    input  wire       update_valid_n,

    // Queue full flag, as release 1.0 reads and computes it
    input  wire       full_n,
    input  wire       full_next,

    input  wire [5:0] search_limit,
    output wire       queue_ready,
    output wire       full_next_limited
);

    reg  [5:0] open_count;
    reg        at_limit;
    wire       opening;
    wire       releasing;
    wire [5:0] count_up;
    wire [5:0] count_down;
    wire [5:0] open_count_next;
    wire       at_limit_next;

    assign opening = entry0_push || entry1_push;
    assign releasing = channel_load && update_valid_n;

    // The events come late in the cycle, so the three outcomes are formed
    // from the registers first and the events only select among them
    assign count_up = open_count + 6'd1;
    assign count_down = open_count - 6'd1;
    assign open_count_next = (opening && !releasing) ? count_up : (releasing && !opening) ? count_down : open_count;
    assign at_limit_next = (opening && !releasing) ? (count_up >= search_limit)
        : (releasing && !opening) ? (count_down >= search_limit) : (open_count >= search_limit);

    always @(posedge clk) begin
        if (reset) begin
            open_count <= 6'd0;
            at_limit <= 1'b0;
        end else begin
            open_count <= open_count_next;
            at_limit <= at_limit_next;
        end
    end

    // The act stage reads the full flag as queue ready. At the limit the flag
    // reads as set there, and the flag itself stays clear, since no search is
    // pushed.
    assign queue_ready = full_n && !at_limit;
    assign full_next_limited = full_next && !(at_limit && full_n);

endmodule
