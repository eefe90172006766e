// Core-domain registers behind the AHB-Lite slave. The slave's request level is
// synchronized here, and on its rising edge we capture the register index and
// write bit, make the access in the next cycle and raise the acknowledge until
// the request falls. After a core reset the request must be seen low once
// before it counts, so a request left over from before the reset is never
// carried out.
module prc_top_registers (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        core_ready,

    // Crossing from the AHB slave
    input  wire        request,
    input  wire [4:0]  request_index,
    input  wire        request_write,
    input  wire        request_data,
    output reg         acknowledge,
    output reg  [31:0] read_data,

    // Status and events
    input  wire [3:0]  epoch,
    input  wire        sweep_active,
    input  wire        update_busy,
    input  wire [19:0] event_pulse
);

    localparam INDEX_CTRL = 5'h01;
    localparam INDEX_STATUS = 5'h02;
    localparam INDEX_COUNTER_CLEAR = 5'h03;

    wire         request_sync;
    wire         start;
    wire         crossing_ready;
    reg          armed;
    reg          busy;
    reg  [4:0]   index;
    reg          write;
    reg          data;
    reg          count_enable;
    reg          clear;
    wire [639:0] count;
    wire [19:0]  carry;
    reg  [31:0]  counter_value;
    reg          counter_carry;
    reg  [31:0]  register_value;

    prc_sync u_request_sync (
        .clk (clk),
        .d   (request),
        .q   (request_sync)
    );

    // Crossing state, held until the core registers leave reset
    assign crossing_ready = rst_n && core_ready;
    assign start = request_sync && armed && !busy && !acknowledge;

    always @(posedge clk) begin
        if (!crossing_ready) begin
            armed <= 1'b0;
            busy <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            armed <= armed || !request_sync;
            busy <= start;
            if (busy) begin
                acknowledge <= 1'b1;
            end else if (!request_sync) begin
                acknowledge <= 1'b0;
            end
        end
    end

    // Request captured on the synchronized edge
    always @(posedge clk) begin
        if (start) begin
            index <= request_index;
            write <= request_write;
            data <= request_data;
        end
    end

    // Control register and counter clear
    always @(posedge clk) begin
        if (!rst_n) begin
            count_enable <= 1'b1;
            clear <= 1'b0;
        end else begin
            clear <= busy && write && (index == INDEX_COUNTER_CLEAR) && data;
            if (busy && write && (index == INDEX_CTRL)) begin
                count_enable <= data;
            end
        end
    end

    prc_top_counters u_counters (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .count_enable (count_enable),
        .clear        (clear),
        .event_pulse  (event_pulse),
        .count        (count),
        .carry        (carry)
    );

    // Read multiplexer: counters 0 to 3 at 0x010 to 0x01C, slice counters from 0x100
    always @(*) begin
        if (index[4]) begin
            counter_value = count[128 + 32 * index[3:0] +: 32];
            counter_carry = carry[4 + index[3:0]];
        end else begin
            counter_value = count[32 * index[1:0] +: 32];
            counter_carry = carry[{3'd0, index[1:0]}];
        end
    end

    always @(*) begin
        if (index[4] || index[2]) begin
            register_value = {counter_value[31:16] + {15'd0, counter_carry}, counter_value[15:0]};
        end else if (index == INDEX_CTRL) begin
            register_value = {31'd0, count_enable};
        end else if (index == INDEX_STATUS) begin
            register_value = {26'd0, update_busy, sweep_active, epoch};
        end else begin
            register_value = 32'd0;
        end
    end

    always @(posedge clk) begin
        if (busy && !write) begin
            read_data <= register_value;
        end
    end

endmodule
