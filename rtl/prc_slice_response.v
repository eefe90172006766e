// Response merger (L5). A hit goes to the output register, or waits in a queue
// behind earlier hits while the port is stalled, and an answer from the miss
// table takes the register only in a cycle with no hit to send. For each
// applied update the merger counts the hits already past the L4 checks and
// reports the update done once they have all been taken.
module prc_slice_response (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // Hit from the L4 register, and the hit passing the L4 checks now
    input  wire        checked_hit,
    input  wire        hit_valid,
    input  wire [7:0]  hit_tag,
    input  wire [31:0] hit_result,

    // Answer from the miss table
    input  wire        answer_valid,
    input  wire [7:0]  answer_tag,
    input  wire [31:0] answer_result,
    output wire        answer_taken,

    // Admission
    input  wire [2:0]  responses_in_flight,
    output wire        response_room,

    // Lookup response
    output wire        lkp_rsp_valid,
    input  wire        lkp_rsp_ready,
    output wire [7:0]  lkp_rsp_tag,
    output wire        lkp_rsp_hit,
    output wire [31:0] lkp_rsp_result,

    // Status
    input  wire        update_applied,
    output wire        upd_done,
    output wire        cnt_hit,
    output wire        cnt_miss
);

    localparam [3:0] DEPTH = 4'd8;

    // Output register
    reg         out_valid;
    wire [40:0] out_data;
    wire        taken;
    wire        out_free;

    assign lkp_rsp_valid = out_valid & rst_n;
    assign taken = lkp_rsp_valid & lkp_rsp_ready;
    assign out_free = ~out_valid | taken;
    assign {lkp_rsp_tag, lkp_rsp_hit, lkp_rsp_result} = out_data;

    // Hit queue
    reg  [2:0]          queue_head;
    reg  [2:0]          queue_tail;
    reg  [3:0]          queue_count;
    wire [40*DEPTH-1:0] queue_slots;
    wire [39:0]         queue_front;
    wire                queue_empty;
    wire                load_queue;
    wire                load_hit;
    wire                push;

    assign queue_empty = queue_count == 4'd0;
    assign load_queue = out_free & ~queue_empty;
    assign load_hit = out_free & queue_empty & hit_valid;
    assign answer_taken = out_free & queue_empty & ~hit_valid & answer_valid;
    assign push = hit_valid & ~load_hit;
    assign queue_front = queue_slots[queue_head*40 +: 40];

    genvar slot;
    generate
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin : queue
            localparam [2:0] INDEX = slot;

            prc_slice_register #(.WIDTH(40)) u_slot (
                .clk     (clk),
                .enable  (push & (queue_tail == INDEX)),
                .scan_en (scan_en),
                .d       ({hit_tag, hit_result}),
                .q       (queue_slots[slot*40 +: 40])
            );
        end
    endgenerate

    wire [40:0] out_next;

    assign out_next = load_queue ? {queue_front[39:32], 1'b1, queue_front[31:0]} :
                      load_hit ? {hit_tag, 1'b1, hit_result} :
                      {answer_tag, 1'b0, answer_result};

    prc_slice_register #(.WIDTH(41)) u_out (
        .clk     (clk),
        .enable  (out_free),
        .scan_en (scan_en),
        .d       (out_next),
        .q       (out_data)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            queue_head <= 3'd0;
            queue_tail <= 3'd0;
            queue_count <= 4'd0;
        end else begin
            out_valid <= ~out_free | load_queue | load_hit | answer_taken;
            if (push) begin
                queue_tail <= queue_tail + 3'd1;
            end
            if (load_queue) begin
                queue_head <= queue_head + 3'd1;
            end
            queue_count <= queue_count + {3'd0, push} - {3'd0, load_queue};
        end
    end

    // Every lookup in flight could be a hit that meets a stalled port
    assign response_room = queue_count + {1'b0, responses_in_flight} < DEPTH;

    // Hits held for an update
    wire       hit_taken;
    wire [3:0] hits_held;
    wire [3:0] hits_after;
    wire [3:0] remaining_after;
    reg        waiting;
    reg  [3:0] remaining;
    reg        done;
    reg        counted_hit;
    reg        counted_miss;

    assign hit_taken = taken & lkp_rsp_hit;
    assign hits_held = queue_count + {3'd0, out_valid & lkp_rsp_hit};
    assign hits_after = hits_held + {3'd0, hit_valid} + {3'd0, checked_hit} - {3'd0, hit_taken};
    assign remaining_after = remaining - {3'd0, hit_taken};

    always @(posedge clk) begin
        if (!rst_n) begin
            waiting <= 1'b0;
            remaining <= 4'd0;
            done <= 1'b0;
            counted_hit <= 1'b0;
            counted_miss <= 1'b0;
        end else begin
            if (update_applied) begin
                waiting <= hits_after != 4'd0;
                remaining <= hits_after;
                done <= hits_after == 4'd0;
            end else if (waiting) begin
                waiting <= remaining_after != 4'd0;
                remaining <= remaining_after;
                done <= remaining_after == 4'd0;
            end else begin
                done <= 1'b0;
            end
            counted_hit <= hit_taken;
            counted_miss <= taken & ~lkp_rsp_hit;
        end
    end

    assign upd_done = done & rst_n;
    assign cnt_hit = counted_hit & rst_n;
    assign cnt_miss = counted_miss & rst_n;

endmodule
