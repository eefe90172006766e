// Route update ports, registered beside the west pins, and the acknowledgement
module prc_top_update_ports (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // Route update pins
    input  wire         upd_req_valid,
    output wire         upd_req_ready,
    input  wire [76:0]  upd_req_key,
    input  wire [6:0]   upd_req_length,
    output wire         upd_ack_valid,
    input  wire         upd_ack_ready,

    // Update to the engine, valid for one cycle
    output reg          request_valid,
    output reg  [76:0]  request_key,
    output reg  [6:0]   request_length,

    input  wire         bump_ok,
    input  wire [7:0]   slice_done,
    output reg          busy,
    output reg          ack_pulse
);

    reg        ready;
    reg        ack_valid;
    reg  [7:0] done;
    wire       accept;
    wire       ack_taken;
    wire       all_done;
    wire       busy_next;
    wire       input_clk;

    assign upd_req_ready = ready && rst_n;
    assign upd_ack_valid = ack_valid && rst_n;
    assign accept = upd_req_valid && upd_req_ready;
    assign ack_taken = upd_ack_valid && upd_ack_ready;

    // Input register
    prc_clock_gate u_input_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    always @(posedge input_clk) begin
        request_key <= upd_req_key;
        request_length <= upd_req_length;
    end

    // One update at a time, from acceptance until the acknowledgement is taken
    assign busy_next = (busy || accept) && !ack_taken;
    assign all_done = ((done | slice_done) == 8'hff);

    always @(posedge clk) begin
        if (!rst_n) begin
            ready <= 1'b0;
            busy <= 1'b0;
            request_valid <= 1'b0;
            done <= 8'd0;
            ack_valid <= 1'b0;
            ack_pulse <= 1'b0;
        end else begin
            ready <= !busy_next && bump_ok;
            busy <= busy_next;
            request_valid <= accept;
            ack_pulse <= ack_taken;
            if (ack_taken) begin
                ack_valid <= 1'b0;
            end else if (busy && !ack_valid && all_done) begin
                ack_valid <= 1'b1;
            end
            if (all_done) begin
                done <= 8'd0;
            end else begin
                done <= done | slice_done;
            end
        end
    end

endmodule
