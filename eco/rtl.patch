diff -ru a/rtl/prc_ahb_slave.v b/rtl/prc_ahb_slave.v
--- a/rtl/prc_ahb_slave.v
+++ b/rtl/prc_ahb_slave.v
@@ -3,8 +3,11 @@
 // until the acknowledge returns. Unmapped or misaligned addresses, sizes other
 // than 32 bits, and core registers while the core is held in reset get a
 // two-cycle ERROR response. hresetn is the bus's own reset, which AHB-Lite
-// releases synchronously to hclk, so it is taken as a synchronous reset and the
-// first transfer after it is served.
+// asserts at any time and releases synchronously to hclk. The state machine
+// takes it as a synchronous reset, so the first transfer after the release is
+// served. The request fields that the core takes with the request are loaded
+// whatever hresetn is, so an assertion at the edge where the request rises
+// passes the core either no access or the whole access.
 module prc_ahb_slave (
     input  wire        hclk,
     input  wire        hresetn,
@@ -26,7 +29,7 @@
     output reg         request,
     output reg  [4:0]  request_index,
     output reg         request_write,
-    output reg         request_data,
+    output reg  [5:0]  request_data,
     input  wire        acknowledge,
     input  wire [31:0] core_read_data
 );
@@ -64,10 +67,10 @@
         .q   (acknowledge_sync)
     );
 
-    // Address decode: ID at 0x000, core registers at 0x004 to 0x01C and 0x100 to 0x13C
+    // Address decode: ID at 0x000, core registers at 0x004 to 0x020 and 0x100 to 0x13C
     assign transfer = hsel && htrans[1] && hready;
     assign mapped_id = (haddr[11:2] == 10'd0);
-    assign mapped_core = ((haddr[11:5] == 7'd0) && (haddr[4:2] != 3'd0)) || (haddr[11:6] == 6'b000100);
+    assign mapped_core = ((haddr[11:5] == 7'd0) && (haddr[4:2] != 3'd0)) || (haddr[11:2] == 10'h008) || (haddr[11:6] == 6'b000100);
     assign legal = (hsize == 3'b010) && (haddr[1:0] == 2'b00);
 
     // A new request waits for the acknowledge to fall and for two cycles with the
@@ -140,12 +143,14 @@
         end
     end
 
-    // Request held stable from its rising edge until the acknowledge
+    // Request held stable from its rising edge until the acknowledge. The load
+    // does not depend on hresetn: the request rises at the same edge, and only
+    // its own flip-flop may see an assertion there.
     always @(posedge hclk) begin
-        if (hresetn && state == STATE_WAIT && core_up && crossing_idle) begin
+        if (state == STATE_WAIT && core_up && crossing_idle) begin
             request_index <= data_index;
             request_write <= data_write;
-            request_data <= hwdata[0];
+            request_data <= hwdata[5:0];
         end
     end
 
diff -ru a/rtl/prc_top.v b/rtl/prc_top.v
--- a/rtl/prc_top.v
+++ b/rtl/prc_top.v
@@ -218,7 +218,8 @@
     wire         register_request;
     wire [4:0]   register_index;
     wire         register_write;
-    wire         register_data;
+    wire [5:0]   register_data;
+    wire [5:0]   search_limit;
     wire         register_acknowledge;
     wire [31:0]  register_read_data;
     wire [19:0]  event_pulse;
@@ -590,7 +591,8 @@
         .read_mask       (read_mask),
         .issue_id        (issue_id),
         .issue_marked    (issue_marked),
-        .release_valid   (release_valid)
+        .release_valid   (release_valid),
+        .search_limit    (search_limit)
     );
 
     prc_top_fill_return u_fill_return (
@@ -707,7 +709,8 @@
         .epoch         (epoch),
         .sweep_active  (sweep_active),
         .update_busy   (update_busy),
-        .event_pulse   (event_pulse)
+        .event_pulse   (event_pulse),
+        .search_limit  (search_limit)
     );
 
     prc_ahb_slave u_ahb_slave (
diff -ru a/rtl/prc_top_merge_table.v b/rtl/prc_top_merge_table.v
--- a/rtl/prc_top_merge_table.v
+++ b/rtl/prc_top_merge_table.v
@@ -2,6 +2,8 @@
 // compared in one cycle and acts in the next. It joins an open entry of its
 // index prefix that has neither an answer nor an update mark, or else takes the
 // lowest free entry and queues a TCAM search (a repeat search always does).
+// No search acts while as many entries as the search limit are open, so every
+// entry taken under a limit has an identifier below it.
 // Updates use the same comparators to mark the entries they overlap, and an
 // entry is freed when its fill goes out.
 module prc_top_merge_table (
@@ -41,7 +43,10 @@
     output wire [7:0]   read_mask,
     input  wire [4:0]   issue_id,
     output wire         issue_marked,
-    input  wire         release_valid
+    input  wire         release_valid,
+
+    // Most entries open at once, 1 to 32
+    input  wire [5:0]   search_limit
 );
 
     reg  [31:0] open;
@@ -70,6 +75,10 @@
     wire [31:0] answer_entry;
     wire        free_any;
     wire        queue_ready;
+    wire        opening;
+    wire [5:0]  open_count_next;
+    reg  [5:0]  open_count;
+    reg         at_limit;
     reg  [4:0]  allocate_id;
     wire [76:0] entry_key [0:31];
     wire [7:0]  entry_mask [0:31];
@@ -153,10 +162,10 @@
         end
     end
 
-    // A search acts only while a free entry and queue space exist, so that the
-    // match result never holds up the stages before it
+    // A search acts only while a free entry under the limit and queue space
+    // exist, so that the match result never holds up the stages before it
     assign free_any = (open != 32'hffffffff);
-    assign act_consume = act_valid && free_any && queue_ready;
+    assign act_consume = act_valid && free_any && !at_limit && queue_ready;
     assign act_candidates = act_match & eligible;
     assign merge_first = act_candidates & (~act_candidates + 32'd1);
     assign merged = (act_candidates != 32'd0);
@@ -225,6 +234,22 @@
         end
     end
 
+    // Open entries, counted as they are taken and released. An entry is released
+    // only after its answer was set, so it is open then. The limit is compared
+    // one cycle ahead, so that the act stage reads a register.
+    assign opening = act_consume && !merged;
+    assign open_count_next = open_count + {5'd0, opening} - {5'd0, release_valid};
+
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            open_count <= 6'd0;
+            at_limit <= 1'b0;
+        end else begin
+            open_count <= open_count_next;
+            at_limit <= (open_count_next >= search_limit);
+        end
+    end
+
     // TCAM search queue, identifier above key
     prc_top_queue #(
         .WIDTH        (82),
@@ -233,7 +258,7 @@
         .clk        (clk),
         .rst_n      (rst_n),
         .scan_en    (scan_en),
-        .push_valid (act_consume && !merged),
+        .push_valid (opening),
         .push_ready (queue_ready),
         .push_data  ({allocate_id, act_key}),
         .pop_valid  (tcam_valid),
diff -ru a/rtl/prc_top_registers.v b/rtl/prc_top_registers.v
--- a/rtl/prc_top_registers.v
+++ b/rtl/prc_top_registers.v
@@ -14,7 +14,7 @@
     input  wire        request,
     input  wire [4:0]  request_index,
     input  wire        request_write,
-    input  wire        request_data,
+    input  wire [5:0]  request_data,
     output reg         acknowledge,
     output reg  [31:0] read_data,
 
@@ -22,12 +22,16 @@
     input  wire [3:0]  epoch,
     input  wire        sweep_active,
     input  wire        update_busy,
-    input  wire [19:0] event_pulse
+    input  wire [19:0] event_pulse,
+
+    // Most searches open at once
+    output reg  [5:0]  search_limit
 );
 
     localparam INDEX_CTRL = 5'h01;
     localparam INDEX_STATUS = 5'h02;
     localparam INDEX_COUNTER_CLEAR = 5'h03;
+    localparam INDEX_SEARCH_LIMIT = 5'h08;
 
     wire         request_sync;
     wire         start;
@@ -36,7 +40,8 @@
     reg          busy;
     reg  [4:0]   index;
     reg          write;
-    reg          data;
+    reg  [5:0]   data;
+    wire         limit_valid;
     reg          count_enable;
     reg          clear;
     wire [639:0] count;
@@ -86,13 +91,24 @@
             count_enable <= 1'b1;
             clear <= 1'b0;
         end else begin
-            clear <= busy && write && (index == INDEX_COUNTER_CLEAR) && data;
+            clear <= busy && write && (index == INDEX_COUNTER_CLEAR) && data[0];
             if (busy && write && (index == INDEX_CTRL)) begin
-                count_enable <= data;
+                count_enable <= data[0];
             end
         end
     end
 
+    // Search limit. A value outside 1 to 32 leaves the register as it was.
+    assign limit_valid = data[5] ? (data[4:0] == 5'd0) : (data[4:0] != 5'd0);
+
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            search_limit <= 6'd32;
+        end else if (busy && write && (index == INDEX_SEARCH_LIMIT) && limit_valid) begin
+            search_limit <= data;
+        end
+    end
+
     prc_top_counters u_counters (
         .clk          (clk),
         .rst_n        (rst_n),
@@ -122,6 +138,8 @@
             register_value = {31'd0, count_enable};
         end else if (index == INDEX_STATUS) begin
             register_value = {26'd0, update_busy, sweep_active, epoch};
+        end else if (index == INDEX_SEARCH_LIMIT) begin
+            register_value = {26'd0, search_limit};
         end else begin
             register_value = 32'd0;
         end
