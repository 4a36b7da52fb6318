--- a/rtl/top/hiz_clear_barrier.sv
+++ b/rtl/top/hiz_clear_barrier.sv
@@ -7,6 +7,7 @@
   input  logic [1:0]       port_tile,
   input  logic [1:0][31:0] port_pair,
   input  logic [3:0]       link_idle,
+  input  logic [3:0]       link_empty,
   input  logic [3:0]       update_valid,
   input  logic [3:0]       hold_valid,
   input  logic             clear_go,
@@ -23,7 +24,7 @@
   assign clear_ready = !(|port_tile) && (&link_idle);
 
   // Finish the drain once every update has landed
-  assign drained = clear_ready && !(|port_valid) && !(|update_valid) && !(|hold_valid);
+  assign drained = !(|port_tile) && (&link_empty) && !(|port_valid) && !(|update_valid) && !(|hold_valid);
 
   // Keep the last CLEAR pair
   always_ff @(posedge clock) begin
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
 
@@ -196,6 +197,7 @@
     .port_tile    (port_tile),
     .port_pair    (port_pair),
     .link_idle    (link_idle),
+    .link_empty   (link_empty),
     .update_valid (update_valid),
     .hold_valid   (hold_valid),
     .clear_go     (clear_go),
@@ -239,6 +241,7 @@
       .buffer_second  (buffer_second[s]),
       .credit_ready   (credit_ready[s]),
       .link_idle      (link_idle[s]),
+      .link_empty     (link_empty[s]),
       .pkt_valid      (pkt_valid[s]),
       .pkt_data       (pkt_data[s])
     );
