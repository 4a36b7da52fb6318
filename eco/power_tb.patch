--- a/tests/netlist/hiz_top_power_tb.sv
+++ b/tests/netlist/hiz_top_power_tb.sv
@@ -133,6 +133,12 @@
   int held_edges [4];
   int slice_edge_cycle [4] = '{-1, -1, -1, -1};
   int updates_landed = 0;
+  int tiles_dropped = 0;
+  int port_valid_flop [2];
+  int port_kind_flop [2][2];
+  bit clear_waiting_before;
+  logic [3:0] holding_before;
+  int drain_expected = -1;
   int ready_in_sequence = 0;
   int spec_differences = 0;
   int longest_drain = -1;
@@ -311,18 +317,74 @@
     $display("power-down: %s, cycle %0d, %s+%0d: %s", sequence_name, cycle, reference_name, cycle - reference, text);
   endfunction
 
+  // Fail on any difference from the specification's power sequence
+  function automatic void differs(string text);
+    spec_differences++;
+    fail($sformatf("%s: differs from the power sequence: %s", sequence_name, text));
+  endfunction
+
   // Compare a step with the power handshake table of the interface specification
   function automatic string against_table(int expected, int base, string base_name);
     if (cycle == expected)
       return $sformatf(", as specified (%s+%0d)", base_name, expected - base);
-    spec_differences++;
+    differs($sformatf("a step at %s+%0d, the specification gives %s+%0d", base_name, cycle - base, base_name, expected - base));
     return $sformatf(", differs: the specification gives %s+%0d", base_name, expected - base);
   endfunction
 
+  // Match a flop name with or without the suffix that synthesis adds
+  function automatic bit named(string name, string register);
+    if (name == register)
+      return 1'b1;
+    return (name.len() > register.len()) && (name.substr(0, register.len()) == {register, "$"});
+  endfunction
+
+  // Find the port register flops that show a CLEAR waiting
+  function automatic void find_port_flops();
+    for (int p = 0; p < 2; p++) begin
+      port_valid_flop[p] = -1;
+      port_kind_flop[p] = '{-1, -1};
+    end
+    for (int i = 0; i < TOP_FLOPS; i++)
+      for (int p = 0; p < 2; p++) begin
+        if (named(top_flop_names[i], $sformatf("u_port%0d.valid", p)))
+          port_valid_flop[p] = i;
+        for (int b = 0; b < 2; b++)
+          if (named(top_flop_names[i], $sformatf("u_port%0d.kind[%0d]", p, b)))
+            port_kind_flop[p][b] = i;
+      end
+    for (int p = 0; p < 2; p++)
+      if ((port_valid_flop[p] < 0) || (port_kind_flop[p][0] < 0) || (port_kind_flop[p][1] < 0))
+        fail($sformatf("port register %0d: valid or kind flop not found in the netlist, so the drain cannot be measured", p));
+  endfunction
+
+  // A CLEAR held in a port register has not taken effect yet
+  // A flop's state is the inverse of its QN pin.
+  function automatic bit clear_waiting();
+    logic [TOP_FLOPS-1:0] flops;
+    logic valid;
+    logic [1:0] kind;
+    read_top_flops(flops);
+    clear_waiting = 1'b0;
+    for (int p = 0; p < 2; p++) begin
+      if ((port_valid_flop[p] < 0) || (port_kind_flop[p][0] < 0) || (port_kind_flop[p][1] < 0))
+        return 1'b1;
+      valid = ~flops[port_valid_flop[p]];
+      kind = {~flops[port_kind_flop[p][1]], ~flops[port_kind_flop[p][0]]};
+      if ($isunknown(valid) || (valid && $isunknown(kind))) begin
+        fail($sformatf("port register %0d is unknown in the drain: valid %b kind %b", p, valid, kind));
+        return 1'b1;
+      end
+      if (valid && (kind == KIND_CLEAR))
+        clear_waiting = 1'b1;
+    end
+  endfunction
+
   function automatic void start_down();
     logic [3:0][2:0] credits;
     going_down = 1'b1;
     request_cycle = cycle;
+    clear_waiting_before = 1'b1;
+    holding_before = 4'b0000;
     ports_closed_cycle = -1;
     drain_done_cycle = -1;
     last_update_cycle = -1;
@@ -353,8 +415,6 @@
   endfunction
 
   // Steps from pwr_req high to pwr_ack high
-  // The drain is done in the first cycle in which every accepted tile has given its update and no update waits
-  // in the top's update or level-2 holding registers.
   function automatic void track_down(int open_clamps, int closed_clamps, logic [3:0] gates, logic [3:0] resets,
                                      logic [3:0] landing, logic [3:0] holding);
     logic [3:0] leaving;
@@ -368,14 +428,30 @@
     end
     if ((drain_done_cycle < 0) && (leaving !== 4'b0000))
       last_update_cycle = cycle;
-    if ((drain_done_cycle < 0) && (updates_landed == tiles_accepted) && (landing === 4'b0000) && (holding === 4'b0000)) begin
-      drain_done_cycle = cycle;
-      if (cycle - request_cycle > DRAIN_LIMIT)
-        spec_differences++;
-      report_step(request_cycle, "r", $sformatf("drain done (d), all %0d accepted tiles landed in level 1 and level 2, the last update left its slice in cycle %0d (r+%0d)%s",
-                  tiles_accepted, last_update_cycle, last_update_cycle - request_cycle,
-                  (cycle - request_cycle > DRAIN_LIMIT) ? $sformatf(", differs: the specification gives at most r+%0d", DRAIN_LIMIT) :
-                                                          $sformatf(", within the specification's r+%0d", DRAIN_LIMIT)));
+
+    // Find the drain end d one cycle late
+    // Cycle c = cycle-1 is d when no CLEAR waited in a port register in c, every accepted tile (less those dropped
+    // beside a CLEAR) had passed the top's update registers by the end of c, and the update and holding registers
+    // are empty now. A holding register that is still full kept an update that its port did not serve in c.
+    if ((drain_done_cycle < 0) && (cycle >= request_cycle + 2) && !clear_waiting_before &&
+        (updates_landed + tiles_dropped == tiles_accepted) && (landing === 4'b0000) && (holding === 4'b0000)) begin
+      drain_done_cycle = cycle - 1;
+      $display("power-down: %s, cycle %0d, r+%0d: drain done (d), no CLEAR waiting and all %0d accepted tiles landed at the end of d (%0d dropped beside a CLEAR), holding registers full in d %b, %s%s",
+               sequence_name, drain_done_cycle, drain_done_cycle - request_cycle, tiles_accepted, tiles_dropped, holding_before,
+               (last_update_cycle < 0) ? "no update left a slice in the drain" :
+               $sformatf("the last update left its slice in cycle %0d (r+%0d)", last_update_cycle, last_update_cycle - request_cycle),
+               (drain_expected >= 0) ? $sformatf(", the specification gives r+%0d", drain_expected) :
+                                       $sformatf(", the specification gives at most r+%0d", DRAIN_LIMIT));
+      if (drain_done_cycle - request_cycle > DRAIN_LIMIT)
+        fail($sformatf("%s: the drain ends at r+%0d, the specification gives at most r+%0d", sequence_name,
+                       drain_done_cycle - request_cycle, DRAIN_LIMIT));
+      if ((drain_expected >= 0) && (drain_done_cycle - request_cycle != drain_expected))
+        fail($sformatf("%s: the drain ends at r+%0d, the specification gives r+%0d", sequence_name,
+                       drain_done_cycle - request_cycle, drain_expected));
+    end
+    if (drain_done_cycle < 0) begin
+      clear_waiting_before = clear_waiting();
+      holding_before = holding;
     end
     if ((clamps_closed_cycle < 0) && (closed_clamps == CLAMPS)) begin
       clamps_closed_cycle = cycle;
@@ -396,15 +472,21 @@
       report_step(request_cycle, "r", {"pwr_ack high, VDD_SW may be removed", against_table(drain_done_cycle + 4, drain_done_cycle, "d")});
       last_edge = last_slice_edge();
       if ((gates_off_cycle >= 0) && (last_edge >= gates_off_cycle)) begin
-        spec_differences++;
+        differs($sformatf("a slice clock edge ended cycle %0d, after the gates were off", last_edge));
         report_step(request_cycle, "r", $sformatf("differs: a slice clock edge ended cycle %0d, after the gates were off", last_edge));
       end
       if ((ports_closed_cycle < 0) || (drain_done_cycle < 0) || (clamps_closed_cycle < 0) || (gates_off_cycle < 0) ||
           (reset_on_cycle < 0))
         fail($sformatf("pwr_ack rose before every step was seen: ports %0d, drain %0d, clamps %0d, gates %0d, slice reset %0d",
                        ports_closed_cycle, drain_done_cycle, clamps_closed_cycle, gates_off_cycle, reset_on_cycle));
+      else if (ack_high_cycle - 4 != drain_done_cycle)
+        fail($sformatf("%s: pwr_ack rose at r+%0d, so pwr_ack-4 is r+%0d, but the drain measured inside ends at d = r+%0d",
+                       sequence_name, ack_high_cycle - request_cycle, ack_high_cycle - 4 - request_cycle,
+                       drain_done_cycle - request_cycle));
+      $display("power-down: %s: d = r+%0d, pwr_ack at r+%0d", sequence_name, drain_done_cycle - request_cycle,
+               ack_high_cycle - request_cycle);
       if (ready_in_sequence > 0) begin
-        spec_differences++;
+        differs($sformatf("a footprint port was ready in %0d cycles after r", ready_in_sequence));
         report_step(request_cycle, "r", $sformatf("differs: a footprint port was ready in %0d cycles after r", ready_in_sequence));
       end
       if (drain_done_cycle - request_cycle > longest_drain) begin
@@ -449,7 +531,7 @@
                   held_edges[0], held_edges[1], held_edges[2], held_edges[3]), against_table(release_cycle + 9, release_cycle, "u")});
       for (int s = 0; s < 4; s++)
         if (held_edges[s] != 8) begin
-          spec_differences++;
+          differs($sformatf("slice %0d had %0d slice clock edges in reset, the specification gives 8", s, held_edges[s]));
           report_step(release_cycle, "u", $sformatf("differs: the specification holds the slice reset for 8 slice clock edges, slice %0d had %0d",
                       s, held_edges[s]));
         end
@@ -468,12 +550,12 @@
                   first_refill_cycle - release_cycle, last_refill_cycle, last_refill_cycle - release_cycle));
       for (int s = 0; s < 4; s++)
         if (refill_beats[s] != TILES / 4) begin
-          spec_differences++;
+          differs($sformatf("slice %0d took %0d refill beats, not %0d", s, refill_beats[s], TILES / 4));
           report_step(release_cycle, "u", $sformatf("differs: slice %0d took %0d refill beats, one per tile would be %0d", s,
                       refill_beats[s], TILES / 4));
         end
       if (ready_in_sequence > 0) begin
-        spec_differences++;
+        differs($sformatf("a footprint port was ready in %0d cycles before pwr_ack fell", ready_in_sequence));
         report_step(release_cycle, "u", $sformatf("differs: a footprint port was ready in %0d cycles before pwr_ack fell",
                     ready_in_sequence));
       end
@@ -553,15 +635,15 @@
                phase_answers[phase][1][0], phase_answers[phase][1][1], phase_answers[phase][1][2],
                phase_answers[phase][2][0], phase_answers[phase][2][1], phase_answers[phase][2][2]);
       if ((phase != PHASE_ON) && (phase_ready[phase][0] + phase_ready[phase][1] > 0)) begin
-        spec_differences++;
+        differs($sformatf("footprint port ready in phase %s", phase_name(phase)));
         $display("power-down: phase %s differs: the specification keeps the footprint ports not ready", phase_name(phase));
       end
       if (phase_query_closed[phase] > 0) begin
-        spec_differences++;
+        differs($sformatf("qry_ready low in phase %s", phase_name(phase)));
         $display("power-down: phase %s differs: the specification keeps qry_ready high outside reset", phase_name(phase));
       end
       if ((phase == PHASE_CLOSING || phase == PHASE_OFF || phase == PHASE_WAKE) && (phase_answers[phase][0][1] > 0)) begin
-        spec_differences++;
+        differs($sformatf("tile queries answered from level 2 in phase %s", phase_name(phase)));
         $display("power-down: phase %s differs: tile queries answered from level 2 with no refill and no level-1 write",
                  phase_name(phase));
       end
@@ -573,6 +655,7 @@
     query_entry query;
     bit cleared;
     bit expected;
+    int tiles_now;
     check_unknowns();
     track_sequence();
 
@@ -598,10 +681,12 @@
 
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
@@ -612,6 +697,8 @@
         end
         presented[p] = 1'b0;
       end
+    if (cleared)
+      tiles_dropped += tiles_now;
     model.commit(cycle, cleared);
   endfunction
 
@@ -757,6 +844,52 @@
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
+  // Raise pwr_req for the cycle that accepts the next packet of a kind on one port
+  // The footprint ready comes from registers, so it is known before the cycle's inputs are driven.
+  task automatic request_with(int port, bit [1:0] kind);
+    int start;
+    start = cycle;
+    while (!((next_kind(port) == int'(kind)) && (ready_of(port) === 1'b1))) begin
+      if (cycle - start > ACK_LIMIT) begin
+        fail($sformatf("fp%0d did not take its packet of kind %0d within %0d cycles", port, kind, ACK_LIMIT));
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
@@ -770,6 +903,7 @@
     // Reset with the slices on
     model.reset(cycle);
     run(RESET_CYCLES);
+    find_port_flops();
     rst_n = 1'b1;
     run(3);
     judging = 1'b1;
@@ -846,22 +980,86 @@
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
+    // A tile alone, and two tiles into idle slices 0 and 1 whose updates meet at their update port, follow.
+    // Last comes a tile on fp0 beside a CLEAR on fp1, which the top drops at its port.
+    for (int trial = 0; trial < 7; trial++) begin
+      int accepted_before;
+      run(8);
+      drain_expected = -1;
+      case (trial)
+        0: begin
+          sequence_name = "drain case, CLEAR behind a one-slice stream on fp1";
+          for (int k = 0; k < 6; k++)
+            waiting[1].push_back(random_tile(slice_tile(0)));
+          waiting[1].push_back(clear_packet(CLEAR_PAIR, 512'(rng.next())));
+          request_with(1, KIND_CLEAR);
+        end
+        1: begin
+          sequence_name = "drain case, CLEAR on fp0 beside a one-slice stream on fp1";
+          for (int k = 0; k < 16; k++)
+            waiting[1].push_back(random_tile(slice_tile(0)));
+          run(9);
+          waiting[0].push_back(clear_packet(CLEAR_PAIR, 512'(rng.next())));
+          request_with(0, KIND_CLEAR);
+        end
+        2: begin
+          sequence_name = "drain case, CLEAR alone";
+          run(16);
+          waiting[0].push_back(clear_packet(CLEAR_PAIR, 512'(rng.next())));
+          drain_expected = 2;
+          request_with(0, KIND_CLEAR);
+        end
+        3: begin
+          sequence_name = "drain case, last updates of slices 0 and 1 in one cycle";
+          for (int k = 0; k < 16; k++) begin
+            waiting[0].push_back(random_tile(slice_tile(0)));
+            waiting[1].push_back(random_tile(slice_tile(1)));
+          end
+          run(12);
+          pwr_req = 1'b1;
+        end
+        4: begin
+          sequence_name = "drain case, tile alone";
+          run(16);
+          waiting[1].push_back(random_tile(slice_tile(3)));
+          drain_expected = 9;
+          request_with(1, KIND_TILE);
+        end
+        6: begin
+          sequence_name = "drain case, tile dropped beside a CLEAR";
+          run(16);
+          accepted_before = tiles_dropped;
+          waiting[0].push_back(random_tile(slice_tile(2)));
+          waiting[1].push_back(clear_packet(CLEAR_PAIR, 512'(rng.next())));
+          drain_expected = 2;
+          pwr_req = 1'b1;
+          step();
+          if (tiles_dropped - accepted_before != 1)
+            fail($sformatf("%s: the tile and the CLEAR were not both accepted in r", sequence_name));
+        end
+        default: begin
+          sequence_name = "drain case, tiles into idle slices 0 and 1 accepted together";
+          run(16);
+          accepted_before = tiles_accepted;
+          waiting[0].push_back(random_tile(slice_tile(0)));
+          waiting[1].push_back(random_tile(slice_tile(1)));
+          pwr_req = 1'b1;
+          step();
+          if (tiles_accepted - accepted_before != 2)
+            fail($sformatf("%s: %0d of 2 tiles accepted in r", sequence_name, tiles_accepted - accepted_before));
+        end
+      endcase
+      phase = sequence_name;
+      supply_cycle();
     end
+    drain_expected = -1;
     sequence_name = "after the power-ups";
 
     // Merge onto the refilled leaf
