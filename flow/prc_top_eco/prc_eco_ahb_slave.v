// Logic added to the AHB-Lite slave: the decode of 0x020, which turns its ERROR
// into a core access, write data bits 5:1 held across the crossing, and the
// load of every request field with no term of hresetn. State inputs are
// flip-flop outputs of release 1.0, inverted as its flip-flops give them.
module prc_eco_ahb_slave (
    input  wire        hclk,
    input  wire        hresetn,
    input  wire        hsel,
    input  wire [11:0] haddr,
    input  wire        htrans_nonidle,
    input  wire [2:0]  hsize,
    input  wire [5:0]  hwdata,
    input  wire        hready,
    input  wire        state0_n,
    input  wire        state1_n,
    input  wire        request_n,
    input  wire        acknowledge_sync_n,
    input  wire [1:0]  low_count_n,
    input  wire        core_up_n,
    input  wire [4:0]  data_index_n,
    input  wire        data_write_n,
    input  wire [4:0]  request_index_n,
    input  wire        request_write_n,
    input  wire        request_data0_n,

    // State and error flag inputs as release 1.0 computes them
    input  wire        state0_next,
    input  wire        state1_next,
    input  wire        error_next,
    output wire        state0_next_mapped,
    output wire        state1_next_mapped,
    output wire        error_next_mapped,

    // Next state of release 1.0's request field flip-flops
    output wire [4:0]  request_index_next,
    output wire        request_write_next,
    output wire        request_data0_next,

    output reg  [5:1]  request_data
);

    wire idle;
    wire limit_access;
    wire hold;

    // A legal transfer to 0x020 in the idle state, with the core up, now
    // waits for the core where release 1.0 answered ERROR
    assign idle = (state0_n == state1_n);
    assign limit_access = hresetn && idle && hsel && htrans_nonidle && hready && !core_up_n
        && (haddr == 12'h020) && (hsize == 3'b010);
    assign state0_next_mapped = state0_next || limit_access;
    assign state1_next_mapped = state1_next && !limit_access;
    assign error_next_mapped = error_next && !limit_access;

    // Request fields loaded as the request rises. An assertion of hresetn at
    // that edge may stop the request, so the load must not depend on it.
    assign hold = !state0_n && state1_n && !core_up_n && request_n && acknowledge_sync_n
        && !low_count_n[1] && low_count_n[0];
    assign request_index_next = hold ? ~data_index_n : ~request_index_n;
    assign request_write_next = hold ? !data_write_n : !request_write_n;
    assign request_data0_next = hold ? hwdata[0] : !request_data0_n;

    always @(posedge hclk) begin
        if (hold) begin
            request_data <= hwdata[5:1];
        end
    end

endmodule
