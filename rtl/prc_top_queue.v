// First-in first-out queue of 2 ** ADDRESS_BITS clock-gated entries
module prc_top_queue #(
    parameter WIDTH = 8,
    parameter ADDRESS_BITS = 1
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,

    input  wire             push_valid,
    output wire             push_ready,
    input  wire [WIDTH-1:0] push_data,

    output wire             pop_valid,
    input  wire             pop_ready,
    output wire [WIDTH-1:0] pop_data,
    output wire [ADDRESS_BITS:0] occupancy
);

    localparam DEPTH = 1 << ADDRESS_BITS;

    reg  [ADDRESS_BITS-1:0] write_pointer;
    reg  [ADDRESS_BITS-1:0] read_pointer;
    reg  [ADDRESS_BITS:0]   count;
    reg                     full;
    reg                     not_empty;
    wire                    push;
    wire                    pop;
    wire                    last_one;
    wire                    one_short;
    wire [WIDTH-1:0]        entry_data [0:DEPTH-1];

    assign push = push_valid && !full;
    assign pop = not_empty && pop_ready;
    assign last_one = (count == 1);
    assign one_short = (count == DEPTH - 1);

    // Pointers and flags. Push and pop enter last, because a push can depend on
    // a long decision upstream.
    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= {ADDRESS_BITS{1'b0}};
            read_pointer <= {ADDRESS_BITS{1'b0}};
            count <= {(ADDRESS_BITS + 1){1'b0}};
            full <= 1'b0;
            not_empty <= 1'b0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 1'b1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 1'b1;
            end
            if (push && !pop) begin
                count <= count + 1'b1;
            end else if (pop && !push) begin
                count <= count - 1'b1;
            end
            if (full) begin
                full <= !pop;
            end else begin
                full <= one_short && push && !pop;
            end
            not_empty <= push || (not_empty && !(last_one && pop));
        end
    end

    // Entries, each written on its own gated clock
    genvar index;
    generate
        for (index = 0; index < DEPTH; index = index + 1) begin : g_entry
            wire            entry_clk;
            reg [WIDTH-1:0] data;

            prc_clock_gate u_gate (
                .clk         (clk),
                .enable      (push && (write_pointer == index)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= push_data;
            end

            assign entry_data[index] = data;
        end
    endgenerate

    assign push_ready = !full;
    assign pop_valid = not_empty;
    assign pop_data = entry_data[read_pointer];
    assign occupancy = count;

endmodule
