// Tree pseudo-LRU, three bits for each of the 256 sets. Bit 0 names the half
// that holds the victim (1 for ways 2 and 3), bit 1 the victim among ways 0 and
// 1, and bit 2 the victim among ways 2 and 3. A touch points the tree away from
// the way it names, and a whole-set write resets the row so that way 0 comes
// first.
module prc_slice_plru (
    input  wire       clk,
    input  wire       scan_en,

    // Touch at L4
    input  wire       touch_valid,
    input  wire [7:0] touch_set,
    input  wire [1:0] touch_way,
    input  wire       touch_invalidate,

    // Victim for the writer
    input  wire [7:0] read_set,
    output wire [1:0] victim_way
);

    // New row value
    wire       left;
    wire       write_left;
    wire       write_right;
    wire [2:0] touched;

    assign left = ~touch_way[1];
    assign write_left = touch_invalidate | left;
    assign write_right = touch_invalidate | ~left;
    assign touched[0] = ~touch_invalidate & left;
    assign touched[1] = ~touch_invalidate & (touch_way == 2'd0);
    assign touched[2] = ~touch_invalidate & (touch_way == 2'd2);

    // Rows
    wire [767:0] rows;

    genvar set;
    generate
        for (set = 0; set < 256; set = set + 1) begin : row
            localparam [7:0] INDEX = set;
            wire [2:0] next;

            assign next[0] = touched[0];
            assign next[1] = write_left ? touched[1] : rows[set*3+1];
            assign next[2] = write_right ? touched[2] : rows[set*3+2];

            prc_slice_register #(.WIDTH(3)) u_bits (
                .clk     (clk),
                .enable  (touch_valid & (touch_set == INDEX)),
                .scan_en (scan_en),
                .d       (next),
                .q       (rows[set*3 +: 3])
            );
        end
    endgenerate

    // Victim
    wire [2:0] read_bits;

    assign read_bits = rows[read_set*3 +: 3];
    assign victim_way = read_bits[0] ? {1'b1, read_bits[2]} : {1'b0, read_bits[1]};

endmodule
