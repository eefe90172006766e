`timescale 1ns/1ps
// prc_slice alone, driven as its top drives it, under a core reset at each cycle around an update

`ifndef MISS_ENTRIES
`define MISS_ENTRIES 16
`endif

module prc_slice_tb;

    localparam int MISS_ENTRIES = `MISS_ENTRIES;
    localparam real PERIOD_NS = 0.8;
    localparam real DRIVE_NS = 0.1;
    localparam real SAMPLE_NS = 0.7;
    localparam int POWER_UP_CYCLES = 6;
    localparam int SEARCH_CREDITS = 4;
    localparam int FILL_CREDITS = 4;
    localparam int CREDIT_DELAY = 3;
    localparam int FILL_DELAY = 8;
    localparam int READY_DELAY = 3;
    localparam int LAST_QUIET_OFFSET = 6;
    localparam int MOST_HITS = 6;
    localparam int OFFSETS_PAST_DONE = 3;
    localparam int GAPS = 3;
    localparam int WAIT_LIMIT = 3000;
    localparam int RUN_LIMIT = 400000;
    localparam int MISS_LIMIT = 40;

    // Clock and inputs
    logic        clk = 1'b0;
    int          cycle = -1;

    always #(PERIOD_NS / 2.0) clk = !clk;

    logic        rst_n = 1'b0;
    logic        lkp_req_valid = 1'b0;
    logic [76:0] lkp_req_key = '0;
    logic [7:0]  lkp_req_tag = '0;
    logic        lkp_rsp_ready = 1'b0;
    logic        srch_credit = 1'b0;
    logic        fu_valid = 1'b0;
    logic [1:0]  fu_kind = '0;
    logic [76:0] fu_key = '0;
    logic [6:0]  fu_length = '0;
    logic [31:0] fu_result = '0;
    logic        fu_noinstall = 1'b0;
    logic [3:0]  fu_epoch = '0;
    logic        scan_en = 1'b0;
    logic [3:0]  scan_in = '0;

    wire         lkp_req_ready;
    wire         lkp_rsp_valid;
    wire [7:0]   lkp_rsp_tag;
    wire         lkp_rsp_hit;
    wire [31:0]  lkp_rsp_result;
    wire         srch_valid;
    wire [76:0]  srch_key;
    wire         srch_repeat;
    wire         fu_credit;
    wire         upd_done;
    wire         sweep_done;
    wire [3:0]   sweep_epoch;
    wire         cnt_hit;
    wire         cnt_miss;
    wire [3:0]   scan_out;

    prc_slice #(
        .MISS_ENTRIES (MISS_ENTRIES)
    ) u_slice (
        .clk            (clk),
        .rst_n          (rst_n),
        .lkp_req_valid  (lkp_req_valid),
        .lkp_req_ready  (lkp_req_ready),
        .lkp_req_key    (lkp_req_key),
        .lkp_req_tag    (lkp_req_tag),
        .lkp_rsp_valid  (lkp_rsp_valid),
        .lkp_rsp_ready  (lkp_rsp_ready),
        .lkp_rsp_tag    (lkp_rsp_tag),
        .lkp_rsp_hit    (lkp_rsp_hit),
        .lkp_rsp_result (lkp_rsp_result),
        .srch_valid     (srch_valid),
        .srch_key       (srch_key),
        .srch_repeat    (srch_repeat),
        .srch_credit    (srch_credit),
        .fu_valid       (fu_valid),
        .fu_kind        (fu_kind),
        .fu_key         (fu_key),
        .fu_length      (fu_length),
        .fu_result      (fu_result),
        .fu_noinstall   (fu_noinstall),
        .fu_epoch       (fu_epoch),
        .fu_credit      (fu_credit),
        .upd_done       (upd_done),
        .sweep_done     (sweep_done),
        .sweep_epoch    (sweep_epoch),
        .cnt_hit        (cnt_hit),
        .cnt_miss       (cnt_miss),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Keys and the TCAM's answers
    localparam logic [11:0] VRF = 12'h5A3;
    localparam logic [31:0] RANGE_ADDRESS = 32'h0A01_0200;
    localparam logic [31:0] OTHER_ADDRESS = 32'hC0A8_3700;

    function automatic logic [76:0] ipv4_key(logic [31:0] address);
        return {VRF, 1'b0, address, 32'h0};
    endfunction

    // The table changes with each update the bench sends, so that a result
    // tells which table answered
    int generation = 0;

    function automatic logic [31:0] table_result(logic [76:0] key, int table_generation);
        automatic logic [31:0] index = key[64] ? key[63:32] : {8'h00, key[63:40]};
        return index ^ {key[76:65], 20'h0} ^ (32'(table_generation) * 32'h9E37_79B9) ^ 32'h1357_0000;
    endfunction

    function automatic logic [76:0] search_form(logic [76:0] key);
        return key[64] ? key : {key[76:32], 32'h0};
    endfunction

    function automatic logic [7:0] set_of(logic [76:0] key);
        automatic logic [47:0] dest48 = key[64] ? key[63:16] : {key[63:40], 24'h0};
        automatic logic [63:0] x = {3'b000, key[76:65], key[64], dest48};
        return x[63:56] ^ x[55:48] ^ x[47:40] ^ x[39:32] ^ x[31:24] ^ x[23:16] ^ x[15:8] ^ x[7:0];
    endfunction

    // Reset length, 2 to 4 cycles, varied with the offset
    function automatic int reset_cycles(int reset_offset);
        return 2 + reset_offset % 3;
    endfunction

    // Cycles from the last hit's acceptance to the update: the last hit
    // still in L3, leaving L4, and well past it
    function automatic int gap_cycles(int gap);
        return (gap == 0) ? 3 : ((gap == 1) ? 4 : 8);
    endfunction

    // Checks and verdict
    string scenario = "start";
    int    offset = -1;
    int    misses = 0;
    logic  finished = 1'b0;

    task automatic finish_run();
        if (finished) begin
            return;
        end
        finished = 1'b1;
        print_figures();
        $display("%s", (misses == 0) ? "BENCH PASS" : "BENCH FAIL");
        $finish;
    endtask

    task automatic miss(string what);
        misses++;
        if (offset >= 0) begin
            $display("miss: cycle %0d, %s, reset offset %0d: %s", cycle, scenario, offset, what);
        end else begin
            $display("miss: cycle %0d, %s: %s", cycle, scenario, what);
        end
        if (misses >= MISS_LIMIT) begin
            $display("miss: stopped after %0d misses", misses);
            finish_run();
        end
    endtask

    // Lookups offered, and lookups accepted since the last reset
    typedef enum int {MISS, HIT, EITHER} outcome_t;

    typedef struct {
        int          index;
        logic [7:0]  tag;
        logic [76:0] key;
        outcome_t    outcome;
        int          generation;
        int          accept_cycle;
    } lookup_t;

    lookup_t offers [$];
    lookup_t outstanding [$];
    int      lookup_count = 0;
    int      last_accept_cycle = -1;
    int      last_hit_index = -1;

    task automatic offer(logic [76:0] key, outcome_t outcome);
        automatic lookup_t lookup;
        lookup.index = lookup_count;
        lookup.tag = 8'(lookup_count);
        lookup.key = key;
        lookup.outcome = outcome;
        lookup.generation = -1;
        lookup.accept_cycle = -1;
        lookup_count++;
        offers.push_back(lookup);
    endtask

    // Top side: search credits owed to the slice, fills waiting for a credit
    typedef struct {
        int          due;
        logic [76:0] key;
        logic [6:0]  length;
        logic [31:0] result;
    } fill_t;

    fill_t fills [$];
    int    credit_due [$];
    int    search_credits = SEARCH_CREDITS;
    int    fill_credits = FILL_CREDITS;
    int    fills_in_queue = 0;
    logic  fill_sent = 1'b0;
    int    last_message_cycle = -10;

    // Requests from the scenarios for the next cycle
    logic        reset_request = 1'b1;
    logic        response_ready = 1'b1;
    logic        update_request = 1'b0;
    logic [1:0]  update_kind = '0;
    logic [76:0] update_key = '0;
    logic [6:0]  update_length = '0;
    int          top_epoch = 0;

    // State the monitor keeps since the last reset
    logic        in_reset = 1'b1;
    int          reset_end_cycle = -1;
    logic        update_pending = 1'b0;
    int          update_cycle = -1;
    int          counted [$];
    int          counted_last = -1;
    int          last_done_cycle = -1;
    logic        sweep_running = 1'b0;
    logic        sweep_disturbed = 1'b0;
    int          sweep_expected = -1;
    logic [3:0]  sweep_epoch_now = '0;
    logic [3:0]  sweep_epoch_before = '0;
    logic        response_before = 1'b0;
    logic [40:0] response_payload_before;
    logic        hit_taken_before = 1'b0;
    logic        miss_taken_before = 1'b0;

    // Figures
    int resets = 0;
    int updates_taken = 0;
    int updates_done = 0;
    int counted_hits = 0;
    int turned_misses = 0;
    int responses = 0;
    int hits = 0;
    int searches = 0;
    int fills_sent = 0;
    int sweeps_exact = 0;
    int sweeps_late = 0;
    logic after_reset_window = 1'b0;
    int quiet_cycles = 0;
    int quiet_runs [2];
    int hit_runs [2];
    int hit_done_offset [2][GAPS][MOST_HITS + 1];

    task automatic print_figures();
        $display("figures: MISS_ENTRIES %0d, %0d cycles, %0d resets, %0d updates taken, %0d upd_done pulses at the expected cycle",
                 MISS_ENTRIES, cycle + 1, resets, updates_taken, updates_done);
        $display("figures: %0d responses (%0d hits), %0d hits counted by an update, %0d hits turned into misses by one, %0d searches, %0d fills",
                 responses, hits, counted_hits, turned_misses, searches, fills_sent);
        $display("figures: %0d sweeps ended at the exact cycle, %0d not idle and ended later", sweeps_exact, sweeps_late);
        $display("figures: %0d cycles with rst_n high between a reset and the next update, with no pulse allowed but for new lookups",
                 quiet_cycles);
        for (int kind = 1; kind <= 2; kind++) begin
            $display("figures: kind %0d, nothing counted: %0d runs with a reset at offsets 0 to %0d", kind,
                     quiet_runs[kind - 1], LAST_QUIET_OFFSET);
            for (int gap = 0; gap < GAPS; gap++) begin
                automatic string offsets = "";
                for (int count = 1; count <= MOST_HITS; count++) begin
                    offsets = $sformatf("%s %0d", offsets, hit_done_offset[kind - 1][gap][count]);
                end
                $display("figures: kind %0d, update %0d cycles after the last hit is accepted, 1 to %0d hits: upd_done at U +%s, resets from U to 3 cycles past it",
                         kind, gap_cycles(gap), MOST_HITS, offsets);
            end
            $display("figures: kind %0d, counted hits: %0d runs with a reset", kind, hit_runs[kind - 1]);
        end
    endtask

    // Drive, a little after the rising edge
    task automatic drive();
        rst_n = !reset_request;
        lkp_rsp_ready = response_ready;

        if (rst_n && offers.size() > 0) begin
            lkp_req_valid = 1'b1;
            lkp_req_key = offers[0].key;
            lkp_req_tag = offers[0].tag;
        end else begin
            lkp_req_valid = 1'b0;
            lkp_req_key = '0;
            lkp_req_tag = '0;
        end

        srch_credit = 1'b0;
        if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
            srch_credit = 1'b1;
            void'(credit_due.pop_front());
        end

        // Update messages go ahead of fills, and no fill follows in the next cycle
        fu_valid = 1'b0;
        fu_kind = '0;
        fu_key = '0;
        fu_length = '0;
        fu_result = '0;
        fu_noinstall = 1'b0;
        fu_epoch = '0;
        fill_sent = 1'b0;
        if (update_request) begin
            fu_valid = 1'b1;
            fu_kind = update_kind;
            fu_key = update_key;
            fu_length = update_length;
            fu_epoch = 4'(top_epoch + 1);
            update_request = 1'b0;
            last_message_cycle = cycle;
        end else if (rst_n && fills.size() > 0 && fills[0].due <= cycle && fill_credits > 0
                     && cycle > last_message_cycle + 1) begin
            automatic fill_t fill = fills.pop_front();
            fu_valid = 1'b1;
            fu_kind = 2'd0;
            fu_key = fill.key;
            fu_length = fill.length;
            fu_result = fill.result;
            fill_credits--;
            fill_sent = 1'b1;
            fills_sent++;
        end
    endtask

    // A core reset loses every lookup, search, fill and update in flight,
    // and the top's own credits start again
    task automatic forget_state();
        outstanding.delete();
        offers.delete();
        fills.delete();
        credit_due.delete();
        search_credits = SEARCH_CREDITS;
        fill_credits = FILL_CREDITS;
        fills_in_queue = 0;
        update_pending = 1'b0;
        counted.delete();
        sweep_running = 1'b0;
        response_before = 1'b0;
        hit_taken_before = 1'b0;
        miss_taken_before = 1'b0;
        last_hit_index = -1;
        top_epoch = 0;
    endtask

    function automatic int expected_done();
        return ((counted_last > update_cycle) ? counted_last : update_cycle) + 1;
    endfunction

    // Sample and check, a little before the next rising edge
    task automatic sample();
        automatic logic disturbing = 1'b0;

        if (!rst_n) begin
            if (!in_reset) begin
                resets++;
            end
            in_reset = 1'b1;
            forget_state();
            return;
        end

        if (in_reset) begin
            in_reset = 1'b0;
            reset_end_cycle = cycle;
            sweep_running = 1'b1;
            sweep_disturbed = 1'b0;
            sweep_expected = cycle + 256;
            sweep_epoch_now = '0;
            sweep_epoch_before = '0;
        end
        if (after_reset_window) begin
            quiet_cycles++;
        end

        // No unknown control output
        if ($isunknown({lkp_req_ready, lkp_rsp_valid, srch_valid, fu_credit, upd_done, sweep_done,
                        sweep_epoch, cnt_hit, cnt_miss})) begin
            miss($sformatf("control output unknown in cycle %0d after reset: lkp_req_ready %b lkp_rsp_valid %b srch_valid %b fu_credit %b upd_done %b sweep_done %b sweep_epoch %b cnt_hit %b cnt_miss %b",
                           cycle - reset_end_cycle, lkp_req_ready, lkp_rsp_valid, srch_valid, fu_credit, upd_done,
                           sweep_done, sweep_epoch, cnt_hit, cnt_miss));
        end

        // Lookups closed during the sweep after reset. The cycle before
        // sweep_done is left open, because a lookup taken at its end enters
        // L0 after the last sweep write.
        if (cycle <= reset_end_cycle + 254 && lkp_req_ready !== 1'b0) begin
            miss($sformatf("lkp_req_ready %b in cycle %0d of the sweep after reset, expected 0", lkp_req_ready,
                           cycle - reset_end_cycle));
        end

        // Sweep epoch and sweep end
        if (sweep_epoch !== sweep_epoch_now && sweep_epoch !== sweep_epoch_before) begin
            miss($sformatf("sweep_epoch %h, expected %h or %h", sweep_epoch, sweep_epoch_before, sweep_epoch_now));
        end
        if (sweep_epoch === sweep_epoch_now) begin
            sweep_epoch_before = sweep_epoch_now;
        end
        if (sweep_done === 1'b1) begin
            if (!sweep_running) begin
                miss($sformatf("sweep_done in cycle %0d after reset, with no sweep running since the last reset or epoch change",
                               cycle - reset_end_cycle));
            end else if (cycle < sweep_expected || (!sweep_disturbed && cycle != sweep_expected)) begin
                miss($sformatf("sweep_done in cycle %0d, expected %s%0d", cycle, sweep_disturbed ? "no earlier than " : "",
                               sweep_expected));
                sweep_running = 1'b0;
            end else begin
                if (sweep_epoch !== sweep_epoch_now) begin
                    miss($sformatf("sweep_epoch %h with sweep_done, expected %h", sweep_epoch, sweep_epoch_now));
                end
                if (sweep_disturbed) begin
                    sweeps_late++;
                end else begin
                    sweeps_exact++;
                end
                sweep_running = 1'b0;
            end
        end else if (sweep_done === 1'b0 && sweep_running && !sweep_disturbed && cycle == sweep_expected) begin
            miss($sformatf("no sweep_done in cycle %0d, the end of an idle sweep", cycle));
            sweep_running = 1'b0;
        end

        // Acknowledgement of an update of an earlier cycle
        if (upd_done === 1'b1) begin
            if (!update_pending) begin
                miss($sformatf("upd_done in cycle %0d after reset, with no update outstanding since the reset",
                               cycle - reset_end_cycle));
            end else if (counted.size() > 0) begin
                miss($sformatf("upd_done while %0d counted hits are still to be taken, update in cycle %0d",
                               counted.size(), update_cycle));
                update_pending = 1'b0;
                counted.delete();
            end else begin
                if (cycle != expected_done()) begin
                    miss($sformatf("upd_done in cycle %0d, expected %0d (update in cycle %0d, last counted hit taken in cycle %0d)",
                                   cycle, expected_done(), update_cycle, counted_last));
                end else begin
                    updates_done++;
                end
                update_pending = 1'b0;
                last_done_cycle = cycle;
            end
        end else if (upd_done === 1'b0 && update_pending && counted.size() == 0 && cycle == expected_done()) begin
            miss($sformatf("no upd_done in cycle %0d (update in cycle %0d, last counted hit taken in cycle %0d)",
                           cycle, update_cycle, counted_last));
            update_pending = 1'b0;
        end

        // An update in this cycle counts the hits that have left L4 by the
        // end of it. A lookup handed over in cycle c is accepted at edge
        // c + 1 and does its L4 checks in cycle c + 4, one cycle before the
        // output register takes it, so a later one in the set cleared, or in
        // any set for an epoch change, is rechecked after the update and
        // misses.
        if (fu_valid && fu_kind != 2'd0) begin
            if (update_pending) begin
                miss("bench: a second update sent before the first was acknowledged");
            end
            update_pending = 1'b1;
            update_cycle = cycle;
            counted_last = -1;
            counted.delete();
            foreach (outstanding[i]) begin
                if (outstanding[i].outcome == HIT) begin
                    if (outstanding[i].accept_cycle + 4 <= cycle) begin
                        counted.push_back(outstanding[i].index);
                    end else if (fu_kind == 2'd2 || set_of(outstanding[i].key) == set_of(fu_key)) begin
                        outstanding[i].outcome = MISS;
                        turned_misses++;
                    end
                end
            end
            counted_hits += counted.size();
            updates_taken++;
            if (fu_kind == 2'd2) begin
                top_epoch = int'(fu_epoch);
                sweep_epoch_before = sweep_epoch_now;
                sweep_epoch_now = fu_epoch;
                sweep_running = 1'b1;
                sweep_disturbed = 1'b0;
                sweep_expected = cycle + 257;
            end else begin
                disturbing = 1'b1;
            end
        end

        // Response port
        if (cnt_hit !== hit_taken_before || cnt_miss !== miss_taken_before) begin
            miss($sformatf("cnt_hit %b cnt_miss %b, expected %b %b from the response taken in the cycle before",
                           cnt_hit, cnt_miss, hit_taken_before, miss_taken_before));
        end
        hit_taken_before = 1'b0;
        miss_taken_before = 1'b0;

        if (lkp_rsp_valid === 1'b1) begin
            automatic logic [40:0] payload = {lkp_rsp_tag, lkp_rsp_hit, lkp_rsp_result};
            if (outstanding.size() == 0) begin
                miss($sformatf("lkp_rsp_valid in cycle %0d after reset, with no lookup outstanding since the reset (tag %h hit %b)",
                               cycle - reset_end_cycle, lkp_rsp_tag, lkp_rsp_hit));
            end
            if ($isunknown(payload)) begin
                miss($sformatf("response payload unknown: tag %h hit %b result %h", lkp_rsp_tag, lkp_rsp_hit,
                               lkp_rsp_result));
            end
            if (response_before && payload !== response_payload_before) begin
                miss($sformatf("response changed before it was taken: %h, then %h", response_payload_before, payload));
            end
            if (lkp_rsp_ready) begin
                take_response();
                response_before = 1'b0;
            end else begin
                response_before = 1'b1;
                response_payload_before = payload;
            end
        end else begin
            if (response_before) begin
                miss("lkp_rsp_valid fell before the response was taken");
            end
            response_before = 1'b0;
        end

        // Lookup accepted at the next edge
        if (lkp_req_valid && lkp_req_ready === 1'b1) begin
            automatic lookup_t lookup = offers.pop_front();
            lookup.accept_cycle = cycle;
            lookup.generation = generation;
            outstanding.push_back(lookup);
            last_accept_cycle = cycle;
            disturbing = 1'b1;
        end

        // Searches, against credits
        if (srch_valid === 1'b1) begin
            automatic logic waiting = 1'b0;
            automatic fill_t fill;
            foreach (outstanding[i]) begin
                if (search_form(outstanding[i].key) === srch_key) begin
                    waiting = 1'b1;
                end
            end
            if (!waiting) begin
                miss($sformatf("search of key %h in cycle %0d after reset, with no lookup of that key waiting since the reset",
                               srch_key, cycle - reset_end_cycle));
            end
            if ($isunknown({srch_key, srch_repeat})) begin
                miss($sformatf("search payload unknown: key %h repeat %b", srch_key, srch_repeat));
            end
            if (search_credits == 0) begin
                miss("search sent without a search credit");
            end else begin
                search_credits--;
            end
            searches++;
            credit_due.push_back(cycle + CREDIT_DELAY);
            fill.due = cycle + FILL_DELAY;
            fill.key = srch_key;
            fill.length = srch_key[64] ? 7'd48 : 7'd24;
            fill.result = table_result(srch_key, generation);
            fills.push_back(fill);
        end
        if (srch_credit) begin
            search_credits++;
        end

        // Fill credits
        if (fu_credit === 1'b1) begin
            if (fills_in_queue == 0) begin
                miss($sformatf("fu_credit in cycle %0d after reset, with no fill in the write queue since the reset",
                               cycle - reset_end_cycle));
            end else begin
                fills_in_queue--;
                fill_credits++;
            end
        end
        if (fill_sent) begin
            fills_in_queue++;
            disturbing = 1'b1;
        end

        // A write or an L0 lookup in a cycle before the last sweep write
        // delays the sweep
        if (disturbing && sweep_running && cycle + 1 <= sweep_expected - 1) begin
            sweep_disturbed = 1'b1;
        end
    endtask

    // A response carries the table of the lookup's acceptance or a later
    // one, since a search can be answered after an update
    task automatic take_response();
        automatic int position = -1;
        automatic logic known_result = 1'b0;
        foreach (outstanding[i]) begin
            if (outstanding[i].tag === lkp_rsp_tag && position < 0) begin
                position = i;
            end
        end
        responses++;
        if (position < 0) begin
            miss($sformatf("response with tag %h, which no outstanding lookup carries", lkp_rsp_tag));
            return;
        end
        begin
            automatic lookup_t lookup = outstanding[position];
            outstanding.delete(position);
            if ((lookup.outcome == HIT && lkp_rsp_hit !== 1'b1) || (lookup.outcome == MISS && lkp_rsp_hit !== 1'b0)) begin
                miss($sformatf("tag %h (key %h, accepted in cycle %0d) answered with hit %b, expected %b", lookup.tag,
                               lookup.key, lookup.accept_cycle, lkp_rsp_hit, lookup.outcome == HIT));
            end
            for (int table_generation = lookup.generation; table_generation <= generation; table_generation++) begin
                if (lkp_rsp_result === table_result(lookup.key, table_generation)) begin
                    known_result = 1'b1;
                end
            end
            if (!known_result) begin
                miss($sformatf("tag %h answered with result %h, expected %h or the answer of a later table", lookup.tag,
                               lkp_rsp_result, table_result(lookup.key, lookup.generation)));
            end
            if (lkp_rsp_hit === 1'b1) begin
                hits++;
                hit_taken_before = 1'b1;
                if (lookup.index < last_hit_index) begin
                    miss($sformatf("hit for tag %h left after a hit of a later lookup", lookup.tag));
                end
                last_hit_index = lookup.index;
            end else begin
                miss_taken_before = 1'b1;
            end
            foreach (counted[i]) begin
                if (counted[i] == lookup.index) begin
                    counted.delete(i);
                    if (lkp_rsp_hit === 1'b1) begin
                        counted_last = cycle;
                    end
                    break;
                end
            end
        end
    endtask

    task automatic tick();
        @(posedge clk);
        cycle++;
        #(DRIVE_NS);
        drive();
        #(SAMPLE_NS - DRIVE_NS);
        sample();
        if (cycle >= RUN_LIMIT) begin
            miss($sformatf("watchdog: the run reached %0d cycles", RUN_LIMIT));
            finish_run();
        end
    endtask

    // Waits, each with a watchdog
    task automatic wait_for_settled(string what);
        automatic int waited = 0;
        while (offers.size() > 0 || outstanding.size() > 0 || fills.size() > 0 || fills_in_queue > 0
               || update_pending) begin
            tick();
            waited++;
            if (waited > WAIT_LIMIT) begin
                miss($sformatf("watchdog: %s not done after %0d cycles (%0d offered, %0d outstanding, %0d fills, update %b)",
                               what, WAIT_LIMIT, offers.size(), outstanding.size(), fills.size() + fills_in_queue,
                               update_pending));
                finish_run();
            end
        end
    endtask

    task automatic wait_for_sweep();
        automatic int waited = 0;
        while (sweep_running) begin
            tick();
            waited++;
            if (waited > WAIT_LIMIT) begin
                miss($sformatf("watchdog: no sweep_done within %0d cycles", WAIT_LIMIT));
                finish_run();
            end
        end
        repeat (4) tick();
    endtask

    task automatic send_update(int kind, logic [76:0] key);
        generation++;
        update_request = 1'b1;
        update_kind = 2'(kind);
        update_key = key;
        update_length = (kind == 2) ? 7'd16 : 7'd24;
    endtask

    // Cycles of an update's life: the update in step 0, rst_n low from step
    // reset_offset, the response port ready from step ready_step. Without a
    // reset it ends at the acknowledgement.
    task automatic run_update(int kind, logic [76:0] key, int reset_offset, int ready_step);
        send_update(kind, key);
        for (int step = 0; ; step++) begin
            response_ready = (step >= ready_step);
            reset_request = (reset_offset >= 0 && step >= reset_offset
                             && step < reset_offset + reset_cycles(reset_offset));
            tick();
            if (reset_offset < 0 && !update_pending) begin
                break;
            end
            if (reset_offset >= 0 && step == reset_offset + reset_cycles(reset_offset) - 1) begin
                break;
            end
            if (step > WAIT_LIMIT) begin
                miss("watchdog: no upd_done");
                finish_run();
            end
        end
        reset_request = 1'b0;
        response_ready = 1'b1;
    endtask

    // The range key is looked up in the first cycle after the reset, so that
    // it waits through the sweep and must then miss. A fresh update of the
    // same kind removes the range again and must be acknowledged in the
    // cycle after it, with nothing counted.
    task automatic after_reset(int kind);
        after_reset_window = 1'b1;
        offer(ipv4_key(RANGE_ADDRESS), MISS);
        wait_for_sweep();
        wait_for_settled("lookup in the first cycle after reset");
        repeat (4) tick();
        after_reset_window = 1'b0;

        run_update(kind, ipv4_key(RANGE_ADDRESS), -1, 0);
        if (kind == 2) begin
            wait_for_sweep();
        end
        wait_for_settled("fresh update after reset");
        repeat (4) tick();
    endtask

    // Update with nothing counted
    task automatic quiet_update(int kind, int reset_offset);
        offset = reset_offset;
        run_update(kind, ipv4_key(OTHER_ADDRESS), reset_offset, 0);
        if (reset_offset < 0) begin
            if (kind == 2) begin
                wait_for_sweep();
            end
            repeat (4) tick();
        end else begin
            after_reset(kind);
            quiet_runs[kind - 1]++;
        end
        offset = -1;
    endtask

    // Hits waiting at a stalled response port, then the update
    task automatic update_after_hits(int kind, int count, int gap, int reset_offset, output int done_offset);
        automatic int update_at;
        automatic int fills_before;
        offset = reset_offset;
        done_offset = -1;

        offer(ipv4_key(RANGE_ADDRESS), MISS);
        wait_for_settled("range install");
        repeat (4) tick();

        response_ready = 1'b0;
        for (int number = 1; number <= count; number++) begin
            offer(ipv4_key(RANGE_ADDRESS | 32'(number * 37)), HIT);
        end
        while (offers.size() > 0) begin
            tick();
        end
        while (cycle + 1 < last_accept_cycle + gap_cycles(gap)) begin
            tick();
        end
        update_at = cycle + 1;
        fills_before = fills_sent;

        run_update(kind, ipv4_key(RANGE_ADDRESS), reset_offset, READY_DELAY);
        if (reset_offset >= 0) begin
            after_reset(kind);
            hit_runs[kind - 1]++;
            offset = -1;
            return;
        end

        if (cycle != last_done_cycle) begin
            miss($sformatf("the update of cycle %0d ended without a checked upd_done", update_at));
        end
        done_offset = last_done_cycle - update_at;
        if (kind == 2) begin
            wait_for_sweep();
        end
        wait_for_settled("responses after the update");

        // The range is gone, unless a lookup turned into a miss brought it back
        repeat (4) tick();
        offer(ipv4_key(RANGE_ADDRESS | 32'd200), (fills_sent > fills_before) ? EITHER : MISS);
        wait_for_settled("lookup after the update");
        repeat (4) tick();
        run_update(1, ipv4_key(RANGE_ADDRESS), -1, 0);
        wait_for_settled("clear after the check");
        repeat (4) tick();
        offset = -1;
    endtask

    // Scenarios
    initial begin
        $display("prc_slice with MISS_ENTRIES %0d, clock %.1f ns", MISS_ENTRIES, PERIOD_NS);

        // Power-up
        scenario = "power-up";
        reset_request = 1'b1;
        repeat (POWER_UP_CYCLES) tick();
        reset_request = 1'b0;
        after_reset(1);

        // Updates with nothing counted
        for (int kind = 1; kind <= 2; kind++) begin
            scenario = $sformatf("kind %0d update with nothing counted", kind);
            quiet_update(kind, -1);
            for (int reset_offset = 0; reset_offset <= LAST_QUIET_OFFSET; reset_offset++) begin
                quiet_update(kind, reset_offset);
            end
        end

        // Updates with counted hits
        for (int kind = 1; kind <= 2; kind++) begin
            for (int gap = 0; gap < GAPS; gap++) begin
                for (int count = 1; count <= MOST_HITS; count++) begin
                    automatic int done_offset;
                    automatic int ignored;
                    scenario = $sformatf("kind %0d update %0d cycles after the last of %0d hits", kind, gap_cycles(gap),
                                         count);
                    update_after_hits(kind, count, gap, -1, done_offset);
                    hit_done_offset[kind - 1][gap][count] = done_offset;
                    // Reset offsets from the rule when that run has already missed
                    if (done_offset < 0) begin
                        done_offset = READY_DELAY + count;
                    end
                    for (int reset_offset = 0; reset_offset <= done_offset + OFFSETS_PAST_DONE; reset_offset++) begin
                        update_after_hits(kind, count, gap, reset_offset, ignored);
                    end
                end
            end
        end

        scenario = "end";
        repeat (8) tick();
        finish_run();
    end

    // Watchdog on simulated time
    initial begin
        #(PERIOD_NS * (RUN_LIMIT + 1000));
        scenario = "watchdog";
        miss("the run did not end in time");
        finish_run();
    end

endmodule
