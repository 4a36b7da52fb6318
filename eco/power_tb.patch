--- a/tests/netlist/hiz_top_power_tb.sv
+++ b/tests/netlist/hiz_top_power_tb.sv
@@ -133,6 +133,7 @@
   int held_edges [4];
   int slice_edge_cycle [4] = '{-1, -1, -1, -1};
   int updates_landed = 0;
+  int tiles_dropped = 0;
   int ready_in_sequence = 0;
   int spec_differences = 0;
   int longest_drain = -1;
@@ -354,7 +355,7 @@
 
   // Steps from pwr_req high to pwr_ack high
   // The drain is done in the first cycle in which every accepted tile has given its update and no update waits
-  // in the top's update or level-2 holding registers.
+  // in the top's update or level-2 holding registers. A tile accepted beside a CLEAR is dropped at the port.
   function automatic void track_down(int open_clamps, int closed_clamps, logic [3:0] gates, logic [3:0] resets,
                                      logic [3:0] landing, logic [3:0] holding);
     logic [3:0] leaving;
@@ -368,12 +369,13 @@
     end
     if ((drain_done_cycle < 0) && (leaving !== 4'b0000))
       last_update_cycle = cycle;
-    if ((drain_done_cycle < 0) && (updates_landed == tiles_accepted) && (landing === 4'b0000) && (holding === 4'b0000)) begin
+    if ((drain_done_cycle < 0) && (updates_landed + tiles_dropped == tiles_accepted) && (landing === 4'b0000) && (holding === 4'b0000)) begin
       drain_done_cycle = cycle;
       if (cycle - request_cycle > DRAIN_LIMIT)
         spec_differences++;
-      report_step(request_cycle, "r", $sformatf("drain done (d), all %0d accepted tiles landed in level 1 and level 2, the last update left its slice in cycle %0d (r+%0d)%s",
-                  tiles_accepted, last_update_cycle, last_update_cycle - request_cycle,
+      report_step(request_cycle, "r", $sformatf("drain done (d), all %0d accepted tiles landed in level 1 and level 2, %s%s",
+                  tiles_accepted, (last_update_cycle < 0) ? "no update left a slice in the drain" :
+                  $sformatf("the last update left its slice in cycle %0d (r+%0d)", last_update_cycle, last_update_cycle - request_cycle),
                   (cycle - request_cycle > DRAIN_LIMIT) ? $sformatf(", differs: the specification gives at most r+%0d", DRAIN_LIMIT) :
                                                           $sformatf(", within the specification's r+%0d", DRAIN_LIMIT)));
     end
@@ -573,6 +575,7 @@
     query_entry query;
     bit cleared;
     bit expected;
+    int tiles_now;
     check_unknowns();
     track_sequence();
 
@@ -598,10 +601,12 @@
 
     // Footprints, tiles ahead of a CLEAR
     cleared = 1'b0;
+    tiles_now = 0;
     for (int p = 0; p < 2; p++)
       if (presented[p] && (ready_of(p) === 1'b1) && (presented_packet[p][543:542] == KIND_TILE)) begin
         model.merge_tile(int'(presented_packet[p][537:528]), presented_packet[p][527:512], presented_packet[p][511:0]);
         tiles_accepted++;
+        tiles_now++;
         phase_tiles[power_phase] += tallying;
       end
     for (int p = 0; p < 2; p++)
@@ -612,6 +617,8 @@
         end
         presented[p] = 1'b0;
       end
+    if (cleared)
+      tiles_dropped += tiles_now;
     model.commit(cycle, cleared);
   endfunction
 
@@ -757,6 +764,52 @@
     return tile;
   endfunction
 
+  // Kind of the next packet that a port presents, or -1
+  function automatic int next_kind(int port);
+    bit [543:0] packet;
+    if (presented[port])
+      packet = presented_packet[port];
+    else if (waiting[port].size() > 0)
+      packet = waiting[port][0];
+    else
+      return -1;
+    return int'(packet[543:542]);
+  endfunction
+
+  // Raise pwr_req for the cycle that accepts the CLEAR waiting on one port
+  // The footprint ready comes from registers, so it is known before the cycle's inputs are driven.
+  task automatic request_with_clear(int port);
+    int start;
+    start = cycle;
+    while (!((next_kind(port) == int'(KIND_CLEAR)) && (ready_of(port) === 1'b1))) begin
+      if (cycle - start > ACK_LIMIT) begin
+        fail($sformatf("fp%0d did not take its CLEAR within %0d cycles", port, ACK_LIMIT));
+        break;
+      end
+      step();
+    end
+    pwr_req = 1'b1;
+  endtask
+
+  // Power down with pwr_req raised, cycle the supply and power up again
+  // Tiles not yet presented are withdrawn.
+  task automatic supply_cycle();
+    int cycles;
+    wait_acknowledge(1'b1, ACK_LIMIT, cycles);
+    $display("power-down: %s, pwr_ack high %0d cycles after pwr_req, %0d tiles held back", sequence_name, cycles,
+             waiting[0].size() + waiting[1].size() + presented[0] + presented[1]);
+    waiting[0].delete();
+    waiting[1].delete();
+    remove_supply(1'b0);
+    run(OFF_CYCLES);
+    restore_supply();
+    run(4);
+    pwr_req = 1'b0;
+    wait_acknowledge(1'b0, WAKE_LIMIT, cycles);
+    $display("power-down: %s, pwr_ack low %0d cycles after pwr_req fell", sequence_name, cycles);
+    run_until_sent(200);
+  endtask
+
   initial begin
     int cycles;
     inject_x = $test$plusargs("inject_x");
@@ -846,21 +899,49 @@
       $display("power-down: %s, %0d tiles accepted in the %0d cycles before pwr_req", sequence_name,
                tiles_accepted - accepted_before, STREAM_CYCLES + trial % 4);
       pwr_req = 1'b1;
-      wait_acknowledge(1'b1, ACK_LIMIT, cycles);
-      $display("power-down: %s, pwr_ack high %0d cycles after pwr_req, %0d tiles held back", sequence_name, cycles,
-               waiting[0].size() + waiting[1].size() + presented[0] + presented[1]);
-
-      // Withdraw the tiles that were not presented yet, and cycle the supply
-      waiting[0].delete();
-      waiting[1].delete();
-      remove_supply(1'b0);
-      run(OFF_CYCLES);
-      restore_supply();
-      run(4);
-      pwr_req = 1'b0;
-      wait_acknowledge(1'b0, WAKE_LIMIT, cycles);
-      $display("power-down: %s, pwr_ack low %0d cycles after pwr_req fell", sequence_name, cycles);
-      run_until_sent(200);
+      supply_cycle();
+    end
+
+    // Power down in the drain cases of the interface specification
+    // A CLEAR accepted with the request behind a one-slice stream on its own port or beside it on the
+    // other port, a CLEAR alone, and the last updates of slices 0 and 1 in one cycle, so that one of them
+    // waits in its level-2 holding register. The stream lengths and offsets give the longest drain on the RTL.
+    for (int trial = 0; trial < 4; trial++) begin
+      run(8);
+      case (trial)
+        0: begin
+          sequence_name = "drain case, CLEAR behind a one-slice stream on fp1";
+          for (int k = 0; k < 6; k++)
+            waiting[1].push_back(random_tile(slice_tile(0)));
+          waiting[1].push_back(clear_packet(CLEAR_PAIR, 512'(rng.next())));
+          request_with_clear(1);
+        end
+        1: begin
+          sequence_name = "drain case, CLEAR on fp0 beside a one-slice stream on fp1";
+          for (int k = 0; k < 16; k++)
+            waiting[1].push_back(random_tile(slice_tile(0)));
+          run(9);
+          waiting[0].push_back(clear_packet(CLEAR_PAIR, 512'(rng.next())));
+          request_with_clear(0);
+        end
+        2: begin
+          sequence_name = "drain case, CLEAR alone";
+          run(16);
+          waiting[0].push_back(clear_packet(CLEAR_PAIR, 512'(rng.next())));
+          request_with_clear(0);
+        end
+        default: begin
+          sequence_name = "drain case, last updates of slices 0 and 1 in one cycle";
+          for (int k = 0; k < 16; k++) begin
+            waiting[0].push_back(random_tile(slice_tile(0)));
+            waiting[1].push_back(random_tile(slice_tile(1)));
+          end
+          run(12);
+          pwr_req = 1'b1;
+        end
+      endcase
+      phase = sequence_name;
+      supply_cycle();
     end
     sequence_name = "after the power-ups";
 
