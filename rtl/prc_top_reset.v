// Core reset: synchronizer, column, centre and west port registers, and the
// window of the reset sweep
module prc_top_reset (
    input  wire       clk,
    input  wire       rst_n,
    output reg  [3:0] column_rst_n,
    output reg        top_rst_n,
    output reg        port_rst_n,
    output wire       reset_done,
    output reg        registers_ready
);

    wire       rst_sync_n;
    reg  [8:0] window_count;

    // Assertion and release both pass the synchronizer
    prc_sync u_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (rst_sync_n)
    );

    // One copy for each slice column, one for the centre and one for the west
    // ports, all in the same cycle. The port copy drives few loads, so that it
    // reaches the gates on the port handshakes early.
    always @(posedge clk) begin
        column_rst_n <= {4{rst_sync_n}};
        top_rst_n <= rst_sync_n;
        port_rst_n <= rst_sync_n;
    end

    // The slices sweep their 256 sets in the first 256 cycles out of reset.
    // TCAM answers owed from before the reset are discarded over the same window.
    always @(posedge clk) begin
        if (!top_rst_n) begin
            window_count <= 9'd0;
        end else if (!window_count[8]) begin
            window_count <= window_count + 9'd1;
        end
    end

    assign reset_done = window_count[8];

    // The core registers come out of reset 16 cycles after the rest, so that
    // even a one-cycle core reset lasts long enough for the AHB slave's
    // synchronizer to see it and abandon a waiting access
    always @(posedge clk) begin
        if (!top_rst_n) begin
            registers_ready <= 1'b0;
        end else if (window_count[4]) begin
            registers_ready <= 1'b1;
        end
    end

endmodule
