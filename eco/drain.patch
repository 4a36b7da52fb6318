--- a/rtl/top/hiz_clear_barrier.sv
+++ b/rtl/top/hiz_clear_barrier.sv
@@ -7,8 +7,8 @@
   input  logic [1:0]       port_tile,
   input  logic [1:0][31:0] port_pair,
   input  logic [3:0]       link_idle,
-  input  logic [3:0]       update_valid,
-  input  logic [3:0]       hold_valid,
+  input  logic [3:0]       link_empty,
+  input  logic [1:0]       hold_after,
   input  logic             clear_go,
   input  logic             clear_source,
   output logic             clear_ready,
@@ -22,8 +22,10 @@
   // The CLEAR then overrides the level-1 writes of that cycle and the held level-2 updates.
   assign clear_ready = !(|port_tile) && (&link_idle);
 
-  // Finish the drain once every update has landed
-  assign drained = clear_ready && !(|port_valid) && !(|update_valid) && !(|hold_valid);
+  // Finish the drain in the cycle that writes the last update
+  // An update in the update register lands in level 1 at the end of this cycle, and in level 2 unless its
+  // port must hold it, so the clamps can close in the next cycle.
+  assign drained = !(|port_tile) && (&link_empty) && !(|port_valid) && !(|hold_after);
 
   // Keep the last CLEAR pair
   always_ff @(posedge clock) begin
--- a/rtl/top/hiz_level2.sv
+++ b/rtl/top/hiz_level2.sv
@@ -10,12 +10,13 @@
   input  logic [3:0][31:0]  update_bound,
   output logic [31:0][31:0] blocks,
   output logic [31:0]       bin,
-  output logic [3:0]        hold_valid
+  output logic [1:0]        hold_after
 );
 
   localparam logic [31:0] FULL_RANGE = 32'hFFFF_0000;
 
   logic [3:0][4:0]  update_block;
+  logic [3:0]       hold_valid;
   logic [3:0][4:0]  hold_block;
   logic [3:0][31:0] hold_bound;
   logic [1:0]       hold_older;
@@ -110,6 +111,15 @@
     end
   end
 
+  // Flag a port that holds an update after this cycle
+  // A port serves one update a cycle, so any second update or held update waits.
+  always_comb begin
+    for (int p = 0; p < 2; p++) begin
+      hold_after[p] = (3'(hold_valid[2 * p]) + 3'(hold_valid[2 * p + 1]) + 3'(update_valid[2 * p])
+                       + 3'(update_valid[2 * p + 1])) >= 3'd2;
+    end
+  end
+
   // Merge both ports for a shared block
   assign pair_min = (port_bound[1][15:0] < port_bound[0][15:0]) ? port_bound[1][15:0] : port_bound[0][15:0];
   assign pair_max = (port_bound[1][31:16] > port_bound[0][31:16]) ? port_bound[1][31:16] : port_bound[0][31:16];
--- a/rtl/top/hiz_link.sv
+++ b/rtl/top/hiz_link.sv
@@ -24,6 +24,7 @@
   output logic               buffer_second,
   output logic               credit_ready,
   output logic               link_idle,
+  output logic               link_empty,
   output logic               pkt_valid,
   output logic [281:0]       pkt_data
 );
@@ -177,6 +178,9 @@
   // Count a tile as arrived once its update is in the top's update register
   assign link_idle = !buffer_waiting && !buffer_second && (credits == CREDITS) && (outstanding == 4'(update_arrived));
 
+  // Count a link as empty once its tiles have arrived, whatever credits are still out
+  assign link_empty = !buffer_waiting && !buffer_second && (outstanding == 4'(update_arrived));
+
   // Check the link rules
   a_start_free: assert property (@(posedge clock) disable iff (reset) start |-> credit_ready && !buffer_second);
   a_enter_free: assert property (@(posedge clock) disable iff (reset) enter |-> !buffer_waiting);
--- a/rtl/top/hiz_top.sv
+++ b/rtl/top/hiz_top.sv
@@ -55,6 +55,7 @@
   logic [3:0]              buffer_second;
   logic [3:0]              credit_ready;
   logic [3:0]              link_idle;
+  logic [3:0]              link_empty;
   logic [3:0]              pkt_valid;
   logic [3:0][281:0]       pkt_data;
 
@@ -96,7 +97,7 @@
 
   logic [31:0][31:0]       blocks;
   logic [31:0]             bin;
-  logic [3:0]              hold_valid;
+  logic [1:0]              hold_after;
 
   logic                    query_read;
   logic [1:0]              query_slice;
@@ -196,8 +197,8 @@
     .port_tile    (port_tile),
     .port_pair    (port_pair),
     .link_idle    (link_idle),
-    .update_valid (update_valid),
-    .hold_valid   (hold_valid),
+    .link_empty   (link_empty),
+    .hold_after   (hold_after),
     .clear_go     (clear_go),
     .clear_source (clear_source),
     .clear_ready  (clear_ready),
@@ -239,6 +240,7 @@
       .buffer_second  (buffer_second[s]),
       .credit_ready   (credit_ready[s]),
       .link_idle      (link_idle[s]),
+      .link_empty     (link_empty[s]),
       .pkt_valid      (pkt_valid[s]),
       .pkt_data       (pkt_data[s])
     );
@@ -400,7 +402,7 @@
     .update_bound   (update_bound),
     .blocks         (blocks),
     .bin            (bin),
-    .hold_valid     (hold_valid)
+    .hold_after     (hold_after)
   );
 
   // Answer queries
