// Event counters, 32 bits wide, wrapping and counting while enabled. Each is
// two 16-bit halves with a registered carry between them, which keeps the
// incrementers short, so a read adds any carry still pending.
module prc_top_counters (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         count_enable,
    input  wire         clear,
    input  wire [19:0]  event_pulse,
    output wire [639:0] count,
    output wire [19:0]  carry
);

    genvar index;
    generate
        for (index = 0; index < 20; index = index + 1) begin : g_counter
            reg  [15:0] low;
            reg  [15:0] high;
            reg         carry_pending;
            wire        count_event;
            wire        low_clk;
            wire        high_clk;

            assign count_event = count_enable && event_pulse[index];

            prc_clock_gate u_low_gate (
                .clk         (clk),
                .enable      (!rst_n || clear || count_event),
                .test_enable (scan_en),
                .gated_clk   (low_clk)
            );

            prc_clock_gate u_high_gate (
                .clk         (clk),
                .enable      (!rst_n || clear || carry_pending),
                .test_enable (scan_en),
                .gated_clk   (high_clk)
            );

            // A clear in the same cycle as an event wins
            always @(posedge low_clk) begin
                if (!rst_n || clear) begin
                    low <= 16'd0;
                end else begin
                    low <= low + 16'd1;
                end
            end

            always @(posedge high_clk) begin
                if (!rst_n || clear) begin
                    high <= 16'd0;
                end else begin
                    high <= high + 16'd1;
                end
            end

            always @(posedge clk) begin
                if (!rst_n || clear) begin
                    carry_pending <= 1'b0;
                end else begin
                    carry_pending <= count_event && (low == 16'hffff);
                end
            end

            assign count[32 * index +: 32] = {high, low};
            assign carry[index] = carry_pending;
        end
    endgenerate

endmodule
