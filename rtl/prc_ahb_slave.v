// AHB-Lite slave on hclk. ID answers at once, and every other register sits in
// the core domain behind a request and acknowledge handshake, with wait states
// until the acknowledge returns. Unmapped or misaligned addresses, sizes other
// than 32 bits, and core registers while the core is held in reset get a
// two-cycle ERROR response. hresetn is the bus's own reset, which AHB-Lite
// releases synchronously to hclk, so it is taken as a synchronous reset and the
// first transfer after it is served.
module prc_ahb_slave (
    input  wire        hclk,
    input  wire        hresetn,

    // AHB-Lite
    input  wire        hsel,
    input  wire [11:0] haddr,
    input  wire [1:0]  htrans,
    input  wire        hwrite,
    input  wire [2:0]  hsize,
    input  wire [31:0] hwdata,
    input  wire        hready,
    output wire        hreadyout,
    output wire        hresp,
    output reg  [31:0] hrdata,

    // Crossing to the core registers
    input  wire        core_ready,
    output reg         request,
    output reg  [4:0]  request_index,
    output reg         request_write,
    output reg         request_data,
    input  wire        acknowledge,
    input  wire [31:0] core_read_data
);

    localparam ID = 32'h50524301;

    localparam STATE_IDLE = 2'd0;
    localparam STATE_WAIT = 2'd1;
    localparam STATE_ERROR = 2'd2;

    wire       core_up;
    wire       acknowledge_sync;
    reg  [1:0] state;
    reg        ready_out;
    reg        error_out;
    reg  [4:0] data_index;
    reg        data_write;
    reg  [1:0] low_count;
    wire       transfer;
    wire       mapped_id;
    wire       mapped_core;
    wire       legal;
    wire       crossing_idle;

    // The slave's own view of the core reset, and the acknowledge
    prc_sync u_core_sync (
        .clk (hclk),
        .d   (core_ready),
        .q   (core_up)
    );

    prc_sync u_acknowledge_sync (
        .clk (hclk),
        .d   (acknowledge),
        .q   (acknowledge_sync)
    );

    // Address decode: ID at 0x000, core registers at 0x004 to 0x01C and 0x100 to 0x13C
    assign transfer = hsel && htrans[1] && hready;
    assign mapped_id = (haddr[11:2] == 10'd0);
    assign mapped_core = ((haddr[11:5] == 7'd0) && (haddr[4:2] != 3'd0)) || (haddr[11:6] == 6'b000100);
    assign legal = (hsize == 3'b010) && (haddr[1:0] == 2'b00);

    // A new request waits for the acknowledge to fall and for two cycles with the
    // request low, so that the core has seen it low even after a fabric reset
    // cut the last one short
    assign crossing_idle = !request && !acknowledge_sync && (low_count == 2'd2);

    always @(posedge hclk) begin
        if (!hresetn) begin
            state <= STATE_IDLE;
            ready_out <= 1'b1;
            error_out <= 1'b0;
            hrdata <= 32'd0;
            request <= 1'b0;
            low_count <= 2'd0;
        end else begin
            if (request) begin
                low_count <= 2'd0;
            end else if (low_count != 2'd2) begin
                low_count <= low_count + 2'd1;
            end

            case (state)
                STATE_WAIT: begin
                    if (request && acknowledge_sync) begin
                        request <= 1'b0;
                        ready_out <= 1'b1;
                        state <= STATE_IDLE;
                        if (!data_write) begin
                            hrdata <= core_read_data;
                        end
                    end else if (!core_up) begin
                        request <= 1'b0;
                        error_out <= 1'b1;
                        state <= STATE_ERROR;
                    end else if (crossing_idle) begin
                        request <= 1'b1;
                    end
                end

                STATE_ERROR: begin
                    ready_out <= 1'b1;
                    state <= STATE_IDLE;
                end

                default: begin
                    error_out <= 1'b0;
                    if (transfer) begin
                        if (!legal || !(mapped_id || mapped_core) || (mapped_core && !core_up)) begin
                            ready_out <= 1'b0;
                            error_out <= 1'b1;
                            state <= STATE_ERROR;
                        end else if (mapped_core) begin
                            ready_out <= 1'b0;
                            state <= STATE_WAIT;
                        end else if (!hwrite) begin
                            hrdata <= ID;
                        end
                    end
                end
            endcase
        end
    end

    // Data phase of a core access
    always @(posedge hclk) begin
        if (transfer) begin
            data_index <= {haddr[8], haddr[5:2]};
            data_write <= hwrite;
        end
    end

    // Request held stable from its rising edge until the acknowledge
    always @(posedge hclk) begin
        if (hresetn && state == STATE_WAIT && core_up && crossing_idle) begin
            request_index <= data_index;
            request_write <= data_write;
            request_data <= hwdata[0];
        end
    end

    // Ready high and OKAY from the first hclk edge in reset
    assign hreadyout = ready_out;
    assign hresp = error_out;

endmodule
