// TCAM search and return ports, registered beside the west pins
module prc_top_tcam_ports (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         reset_done,

    // Searches from the centre: identifier, key
    input  wire         search_valid,
    output wire         search_ready,
    input  wire [81:0]  search_data,

    // TCAM search
    output wire         tcam_req_valid,
    input  wire         tcam_req_ready,
    output wire [76:0]  tcam_req_key,
    output wire [4:0]   tcam_req_id,

    // TCAM return
    input  wire         tcam_rsp_valid,
    output wire         tcam_rsp_ready,
    input  wire [4:0]   tcam_rsp_id,
    input  wire [31:0]  tcam_rsp_result,
    input  wire [6:0]   tcam_rsp_length,

    // Answers to the centre: identifier, length, result
    output reg          answer_valid,
    output reg  [43:0]  answer_data,
    input  wire [2:0]   answer_count,
    input  wire         answer_pop,

    output reg          search_pulse
);

    wire        request_valid;
    wire        request_open;
    wire [81:0] request_data;
    reg         response_ready;
    wire        arrival;
    wire [3:0]  held;

    // Neither port moves in reset. No search can reach the pins in the reset
    // sweep either, because the slices take no lookups until their sweep is done.
    assign request_open = rst_n && reset_done;

    // Search output register
    prc_top_skid #(
        .WIDTH (82)
    ) u_request_skid (
        .clk        (clk),
        .rst_n      (rst_n),
        .push_valid (search_valid),
        .push_ready (search_ready),
        .push_data  (search_data),
        .pop_valid  (request_valid),
        .pop_ready  (tcam_req_ready && rst_n),
        .pop_data   (request_data)
    );

    assign tcam_req_valid = request_valid && rst_n;
    assign tcam_req_id = request_data[81:77];
    assign tcam_req_key = request_data[76:0];

    always @(posedge clk) begin
        if (!rst_n) begin
            search_pulse <= 1'b0;
        end else begin
            search_pulse <= tcam_req_valid && tcam_req_ready;
        end
    end

    // Answer input register. The centre's answer queue holds four, and the
    // ready for the next cycle counts what it and this register hold. The pin
    // only selects between the two outcomes, to keep the input path short.
    assign arrival = tcam_rsp_valid && response_ready && request_open;
    assign held = {1'b0, answer_count} + {3'd0, answer_valid} - {3'd0, answer_pop};

    always @(posedge clk) begin
        if (!rst_n) begin
            answer_valid <= 1'b0;
            response_ready <= 1'b1;
        end else begin
            answer_valid <= arrival;
            if (arrival) begin
                response_ready <= (held <= 4'd2);
            end else begin
                response_ready <= (held <= 4'd3);
            end
        end
    end

    // Taken every cycle and qualified by answer_valid. An enable from the
    // valid pin would put the pin on a clock gate's early clock.
    always @(posedge clk) begin
        answer_data <= {tcam_rsp_id, tcam_rsp_length, tcam_rsp_result};
    end

    // In the reset sweep nothing is held, so the ready stays high and every
    // answer is taken and dropped
    assign tcam_rsp_ready = rst_n && response_ready;

endmodule
