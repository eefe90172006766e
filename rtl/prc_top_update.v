// Route-update engine at the centre. An update at least as long as the index
// becomes a set clear and a shorter one an epoch bump, and either is sent to
// every slice on the channel straight from the west input register. A bump
// restarts the epoch sweep, and an epoch value may become current again only
// after a sweep begun since it was last current has finished in every slice.
module prc_top_update (
    input  wire         clk,
    input  wire         rst_n,

    // Update from the west ports
    input  wire         request_valid,
    input  wire         request_family,
    input  wire [6:0]   request_length,

    // Message for the channel, valid for one cycle
    output wire         message_valid,
    output wire [1:0]   message_kind,
    output wire [3:0]   message_epoch,

    // Epoch state
    output reg  [3:0]   epoch,
    output wire         bump_ok,
    output wire         sweep_active,
    output reg          bump_pulse,

    // Sweep reports from the slices
    input  wire [7:0]   sweep_done,
    input  wire [31:0]  sweep_epoch
);

    localparam KIND_CLEAR = 2'd1;
    localparam KIND_BUMP = 2'd2;

    wire        bump;
    wire [3:0]  next_epoch;
    wire [7:0]  epoch_match;
    wire [7:0]  swept_next;
    reg  [15:0] clean;
    reg  [7:0]  swept;

    // Kind: index length is 24 for IPv4 and 48 for IPv6
    assign message_valid = request_valid;
    assign bump = request_family ? (request_length < 7'd48) : (request_length < 7'd24);
    assign message_kind = bump ? KIND_BUMP : KIND_CLEAR;
    assign next_epoch = epoch + 4'd1;
    assign message_epoch = bump ? next_epoch : epoch;

    // Sweep reports count only for the current epoch's sweep
    genvar slice;
    generate
        for (slice = 0; slice < 8; slice = slice + 1) begin : g_sweep
            assign epoch_match[slice] = sweep_done[slice] && (sweep_epoch[4 * slice +: 4] == epoch);
        end
    endgenerate

    assign swept_next = swept | epoch_match;

    // Epoch, sweep progress and clean epoch values. After reset every value is
    // unclean until the reset sweep has finished in every slice.
    always @(posedge clk) begin
        if (!rst_n) begin
            epoch <= 4'd0;
            swept <= 8'd0;
            clean <= 16'd0;
            bump_pulse <= 1'b0;
        end else begin
            bump_pulse <= message_valid && bump;
            if (message_valid && bump) begin
                epoch <= next_epoch;
                swept <= 8'd0;
                clean[next_epoch] <= 1'b0;
            end else begin
                swept <= swept_next;
                if (swept_next == 8'hff) begin
                    clean <= ~(16'd1 << epoch);
                end
            end
        end
    end

    assign bump_ok = clean[next_epoch];
    assign sweep_active = (swept != 8'hff);

endmodule
