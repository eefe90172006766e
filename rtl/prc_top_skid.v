// Output register with a skid register behind it, so that the pins are driven
// straight from flip-flops and the ready toward the sender is a flip-flop too
module prc_top_skid #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             push_valid,
    output wire             push_ready,
    input  wire [WIDTH-1:0] push_data,

    output reg              pop_valid,
    input  wire             pop_ready,
    output reg  [WIDTH-1:0] pop_data
);

    reg              skid_valid;
    reg  [WIDTH-1:0] skid_data;
    wire             push;
    wire             output_free;
    wire             output_load;
    wire             skid_load;

    assign push = push_valid && !skid_valid;
    assign output_free = !pop_valid || pop_ready;
    assign output_load = output_free && (skid_valid || push);
    assign skid_load = push && !output_free;

    always @(posedge clk) begin
        if (!rst_n) begin
            pop_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (output_free) begin
                pop_valid <= skid_valid || push;
            end
            if (output_free) begin
                skid_valid <= 1'b0;
            end else if (push) begin
                skid_valid <= 1'b1;
            end
        end
    end

    // A push is refused while the skid register is full, so it never meets a
    // skid register that empties in the same cycle. Both registers load
    // through plain enables rather than clock gates, because the enables come
    // from the TCAM's ready pin and a gate's early clock would leave that
    // input short of its budget.
    always @(posedge clk) begin
        if (output_load) begin
            if (skid_valid) begin
                pop_data <= skid_data;
            end else begin
                pop_data <= push_data;
            end
        end
    end

    always @(posedge clk) begin
        if (skid_load) begin
            skid_data <= push_data;
        end
    end

    assign push_ready = !skid_valid;

endmodule
