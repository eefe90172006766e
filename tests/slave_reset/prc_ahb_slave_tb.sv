`timescale 1ns/1ps
// Request fields of prc_ahb_slave under an hresetn assertion at one hclk edge

`ifndef REQUEST_DATA_BITS
`define REQUEST_DATA_BITS 6
`endif

module prc_ahb_slave_tb;

    localparam int DATA_BITS = `REQUEST_DATA_BITS;
    localparam real PERIOD_NS = 2.5;
    localparam int RESET_EDGES = 4;
    localparam int CORE_START_EDGE = 24;
    localparam int FIRST_EDGE = 120;
    localparam int WINDOW_EDGES = 600;
    localparam int LAST_EDGE = FIRST_EDGE + WINDOW_EDGES - 1;
    localparam int RUN_EDGES = LAST_EDGE + 40;
    localparam int ACCESS_LIMIT = 64;
    localparam int KINDS = 8;
    localparam int KIND_MINIMUM = 4;

    localparam logic [1:0] IDLE = 2'b00;
    localparam logic [1:0] NONSEQ = 2'b10;

    // Clock and edge numbers
    logic        hclk = 1'b0;
    int          next_edge = 1;
    int          seed;

    always #(PERIOD_NS / 2.0) hclk = !hclk;

    always @(posedge hclk) begin
        next_edge <= next_edge + 1;
    end

    // Inputs shared by every slave
    wire         hresetn = (next_edge > RESET_EDGES);
    logic        hsel = 1'b0;
    logic [11:0] haddr = 12'd0;
    logic [1:0]  htrans = IDLE;
    logic        hwrite = 1'b0;
    logic [2:0]  hsize = 3'b010;
    logic [31:0] hwdata = 32'd0;
    wire         hready;
    logic        core_ready = 1'b0;
    logic        acknowledge = 1'b0;
    logic [31:0] core_read_data = 32'd0;

    // Reference slave
    wire                 reference_hresp;
    wire [31:0]          reference_hrdata;
    wire                 reference_request;
    wire [4:0]           reference_index;
    wire                 reference_write;
    wire [DATA_BITS-1:0] reference_data;

    prc_ahb_slave u_reference (
        .hclk           (hclk),
        .hresetn        (hresetn),
        .hsel           (hsel),
        .haddr          (haddr),
        .htrans         (htrans),
        .hwrite         (hwrite),
        .hsize          (hsize),
        .hwdata         (hwdata),
        .hready         (hready),
        .hreadyout      (hready),
        .hresp          (reference_hresp),
        .hrdata         (reference_hrdata),
        .core_ready     (core_ready),
        .request        (reference_request),
        .request_index  (reference_index),
        .request_write  (reference_write),
        .request_data   (reference_data),
        .acknowledge    (acknowledge),
        .core_read_data (core_read_data)
    );

    // Copy k sees hresetn low at edge FIRST_EDGE + k and nowhere else after
    // the start-up reset
    wire [WINDOW_EDGES-1:0] copy_resetn;
    wire [WINDOW_EDGES-1:0] copy_hreadyout;
    wire [WINDOW_EDGES-1:0] copy_hresp;
    wire [31:0]             copy_hrdata [WINDOW_EDGES];
    wire [WINDOW_EDGES-1:0] copy_request;
    wire [4:0]              copy_index [WINDOW_EDGES];
    wire [WINDOW_EDGES-1:0] copy_write;
    wire [DATA_BITS-1:0]    copy_data [WINDOW_EDGES];

    for (genvar k = 0; k < WINDOW_EDGES; k++) begin : g_copy
        assign copy_resetn[k] = hresetn && (next_edge != FIRST_EDGE + k);

        prc_ahb_slave u_slave (
            .hclk           (hclk),
            .hresetn        (copy_resetn[k]),
            .hsel           (hsel),
            .haddr          (haddr),
            .htrans         (htrans),
            .hwrite         (hwrite),
            .hsize          (hsize),
            .hwdata         (hwdata),
            .hready         (hready),
            .hreadyout      (copy_hreadyout[k]),
            .hresp          (copy_hresp[k]),
            .hrdata         (copy_hrdata[k]),
            .core_ready     (core_ready),
            .request        (copy_request[k]),
            .request_index  (copy_index[k]),
            .request_write  (copy_write[k]),
            .request_data   (copy_data[k]),
            .acknowledge    (acknowledge),
            .core_read_data (core_read_data)
        );
    end

    // Random numbers. Every draw is made in the stimulus block below, so that
    // both simulators see the same traffic for a seed.
    logic [63:0] random_state;

    function automatic int unsigned draw(int unsigned range);
        random_state ^= random_state >> 12;
        random_state ^= random_state << 25;
        random_state ^= random_state >> 27;
        return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32) % range;
    endfunction

    function automatic logic [31:0] draw_word();
        return {16'(draw(65536)), 16'(draw(65536))};
    endfunction

    // Access kinds: ID, core registers 0x004 to 0x01C, 0x020, core registers
    // 0x100 to 0x13C, each read (even) and written (odd)
    function automatic string kind_name(int kind);
        string region [4] = '{"ID", "0x004-0x01C", "0x020", "0x100-0x13C"};
        return $sformatf("%s %s", (kind % 2 == 1) ? "write" : "read", region[kind / 2]);
    endfunction

    // Kinds are dealt from a shuffled deck of all eight, so that every window
    // of a few dozen accesses holds each kind several times
    int deck [KINDS];
    int deck_left = 0;

    function automatic int next_kind();
        if (deck_left == 0) begin
            for (int kind = 0; kind < KINDS; kind++) begin
                deck[kind] = kind;
            end
            for (int last = KINDS - 1; last > 0; last--) begin
                automatic int pick = int'(draw(last + 1));
                automatic int kept = deck[last];
                deck[last] = deck[pick];
                deck[pick] = kept;
            end
            deck_left = KINDS;
        end
        deck_left--;
        return deck[deck_left];
    endfunction

    function automatic logic [11:0] kind_address(int kind);
        case (kind / 2)
            0: return 12'h000;
            1: return 12'(4 * (1 + draw(7)));
            2: return 12'h020;
            default: return 12'(12'h100 + 4 * draw(16));
        endcase
    endfunction

    // Master and core side
    int   idle_left = 2;
    int   address_kind;
    int   address_edge;
    logic data_active = 1'b0;
    int   data_kind;
    int   data_edge;
    int   kind_count [KINDS];
    int   acknowledge_delay = 0;

    task automatic finish_access(int edge_number);
        if (data_edge >= FIRST_EDGE && edge_number <= LAST_EDGE) begin
            kind_count[data_kind]++;
        end
    endtask

    always @(posedge hclk) begin
        if (hready === 1'b1) begin
            if (data_active) begin
                finish_access(next_edge);
            end

            data_active <= (htrans == NONSEQ);
            data_kind <= address_kind;
            data_edge <= address_edge;
            hwdata <= draw_word();

            if (next_edge > RESET_EDGES + 2 && idle_left == 0) begin
                address_kind = next_kind();
                address_edge = next_edge;
                hsel <= 1'b1;
                htrans <= NONSEQ;
                haddr <= kind_address(address_kind);
                hwrite <= address_kind[0];
                idle_left = draw(4);
            end else begin
                hsel <= 1'b0;
                htrans <= IDLE;
                if (idle_left > 0) begin
                    idle_left--;
                end
            end
        end

        // The core answers 2 to 5 hclk cycles after each change of request,
        // as its synchronizer and the way back would
        core_ready <= (next_edge >= CORE_START_EDGE);
        core_read_data <= draw_word();
        if (next_edge > RESET_EDGES) begin
            if (reference_request === acknowledge) begin
                acknowledge_delay = 2 + draw(4);
            end else if (acknowledge_delay > 1) begin
                acknowledge_delay--;
            end else begin
                acknowledge <= reference_request;
            end
        end
    end

    // Checks, half a cycle after each edge
    int   comparisons = 0;
    int   request_rises = 0;
    int   changing_rises = 0;
    int   high_edges = 0;
    logic reference_started = 1'b0;
    logic request_before = 1'b0;
    logic [5+DATA_BITS:0] fields_before;
    logic [5+DATA_BITS:0] fields_one = '0;
    logic [5+DATA_BITS:0] fields_zero = '0;

    logic finished = 1'b0;

    task automatic finish_run(string verdict);
        if (finished) begin
            return;
        end
        finished = 1'b1;
        $display("window: edges %0d to %0d, %0d copies", FIRST_EDGE, LAST_EDGE, WINDOW_EDGES);
        $display("window: %0d comparisons, %0d request rises (%0d with new field values), %0d edges with request high",
                 comparisons, request_rises, changing_rises, high_edges);
        for (int kind = 0; kind < KINDS; kind++) begin
            $display("window: %0d accesses %s", kind_count[kind], kind_name(kind));
        end
        $display("%s", verdict);
        $finish;
    endtask

    task automatic fail(string message);
        if (!finished) begin
            $display("error: %s", message);
        end
        finish_run("BENCH FAIL");
    endtask

    task automatic check_edge(int edge_number);
        automatic logic [5+DATA_BITS:0] fields = {reference_index, reference_write, reference_data};

        if (reference_request === 1'b1) begin
            reference_started = 1'b1;
        end
        if (edge_number >= FIRST_EDGE && !reference_started) begin
            fail($sformatf("no request before edge %0d, so the copies may not match the reference yet", edge_number));
            return;
        end

        // Every copy matches the reference until its own reset edge
        for (int k = 0; k < WINDOW_EDGES; k++) begin
            if (reference_started && edge_number < FIRST_EDGE + k) begin
                if (copy_hreadyout[k] !== hready || copy_hresp[k] !== reference_hresp
                        || copy_hrdata[k] !== reference_hrdata || copy_request[k] !== reference_request
                        || {copy_index[k], copy_write[k], copy_data[k]} !== fields) begin
                    fail($sformatf("copy %0d differs from the reference at edge %0d, before its reset edge",
                                   k, edge_number));
                    return;
                end
            end
        end

        // Request fields right after the reset edge
        if (edge_number >= FIRST_EDGE && edge_number <= LAST_EDGE) begin
            automatic int k = edge_number - FIRST_EDGE;

            if ($isunknown(fields)) begin
                fail($sformatf("reference request fields unknown at edge %0d: index %h write %b data %h",
                               edge_number, reference_index, reference_write, reference_data));
                return;
            end
            if ({copy_index[k], copy_write[k], copy_data[k]} !== fields) begin
                $display("miss: edge %0d, copy %0d with hresetn low there, reference request %b before the edge and %b after",
                         edge_number, k, request_before, reference_request);
                $display("miss: copy request_index %h request_write %b request_data %h",
                         copy_index[k], copy_write[k], copy_data[k]);
                $display("miss: reference request_index %h request_write %b request_data %h",
                         reference_index, reference_write, reference_data);
                finish_run("BENCH FAIL");
                return;
            end
            comparisons++;

            if (reference_request === 1'b1) begin
                high_edges++;
                if (!request_before) begin
                    request_rises++;
                    fields_one |= fields;
                    fields_zero |= ~fields;
                    if (fields !== fields_before) begin
                        changing_rises++;
                    end
                end
            end
        end

        request_before = (reference_request === 1'b1);
        fields_before = fields;

        // Watchdog on each data phase
        if (data_active && edge_number - data_edge > ACCESS_LIMIT) begin
            fail($sformatf("watchdog: %s from edge %0d not done after %0d cycles",
                           kind_name(data_kind), data_edge, ACCESS_LIMIT));
            return;
        end

        if (edge_number == RUN_EDGES) begin
            if (comparisons == 0 || request_rises == 0 || changing_rises == 0) begin
                fail("the window has no comparison, no request rise or no rise with new field values");
                return;
            end
            // A field bit that never changes at a rise is not tested, and a
            // request_data wider than the slave's port reads 0 in its top bits
            if (!(&fields_one) || !(&fields_zero)) begin
                fail($sformatf("not every request field bit took both values at a rise: ones %b zeros %b",
                               fields_one, fields_zero));
                return;
            end
            for (int kind = 0; kind < KINDS; kind++) begin
                if (kind_count[kind] < KIND_MINIMUM) begin
                    fail($sformatf("the window holds fewer than %0d whole accesses %s", KIND_MINIMUM, kind_name(kind)));
                    return;
                end
            end
            finish_run("BENCH PASS");
        end
    endtask

    always @(negedge hclk) begin
        if (!finished) begin
            check_edge(next_edge - 1);
        end
    end

    // Start and watchdog
    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        random_state = 64'(seed) * 64'h9E37_79B9_7F4A_7C15 + 64'd1;
        for (int kind = 0; kind < KINDS; kind++) begin
            kind_count[kind] = 0;
        end
        $display("seed %0d, request_data %0d bits", seed, DATA_BITS);

        #(PERIOD_NS * (RUN_EDGES + 100));
        fail("watchdog: the run did not end in time");
    end

endmodule
