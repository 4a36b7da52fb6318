--- a/tb/hiz_tb.sv
+++ b/tb/hiz_tb.sv
@@ -1724,6 +1724,207 @@
                        power_downs, power_ups, block_answers));
   endtask
 
+  // Kind of the next packet that a port presents, or -1
+  function automatic int next_kind(int port);
+    bit [543:0] packet;
+    if (presented[port])
+      packet = presented_packet[port];
+    else if (queue_size(port) > 0)
+      packet = (port == 0) ? port_queue0[0] : port_queue1[0];
+    else
+      return -1;
+    return int'(packet[543:542]);
+  endfunction
+
+  // Raise pwr_req in the cycle that accepts the next packet of a kind on one port
+  // The footprint ready comes from registers, so the test knows before the cycle starts that the packet will go.
+  task automatic request_with(int port, bit [1:0] kind);
+    int start;
+    start = cycle;
+    while (!((next_kind(port) == int'(kind)) && (ready_of(port) === 1'b1))) begin
+      if (cycle > start + CLEAR_OPEN_LIMIT) begin
+        fail($sformatf("fp%0d did not take its packet of kind %0d within %0d cycles", port, kind, CLEAR_OPEN_LIMIT));
+        return;
+      end
+      next_cycle();
+    end
+    pwr_req = 1'b1;
+    next_cycle();
+    if (!accepted[port] || (request_high != cycle - 1))
+      fail($sformatf("packet on fp%0d not accepted in the cycle in which pwr_req was sampled high", port));
+  endtask
+
+  // Drain of one case, read at the ports as d = (first cycle with pwr_ack high) - 4
+  int drain_worst = -1;
+
+  task automatic finish_drain(string name, output int drain, output int acknowledge);
+    wait_acknowledge(1'b1, DRAIN_LIMIT + 8);
+    acknowledge = cycle;
+    drain = acknowledge - request_high - 4;
+    $display("drain: %s: d = r+%0d", name, drain);
+    if (drain > DRAIN_LIMIT)
+      fail($sformatf("%s: pwr_ack rose at r+%0d, later than r+%0d", name, drain + 4, DRAIN_LIMIT + 4));
+    if (drain > drain_worst)
+      drain_worst = drain;
+
+    // Withdraw the tiles not yet presented, then power up
+    port_queue0.delete();
+    port_queue1.delete();
+    run(rng.between(4, 20));
+    pwr_req = 1'b0;
+    wait_acknowledge(1'b0, REFILL_CYCLES + 8);
+    wait_idle(200);
+    run(CONTENDED_WINDOW);
+  endtask
+
+  function automatic void push_slice_stream(int port, int slice, int count);
+    for (int k = 0; k < count; k++)
+      push(port, random_tile(random_tile_in_slice(slice)));
+  endfunction
+
+  // Run 11: drain of each case that the power-down must meet
+  task automatic test_drain();
+    int drain;
+    int acknowledge;
+    int worst;
+    int start;
+    int tile;
+    int last_accept [2];
+    int together;
+    bit [31:0] expected;
+
+    // Streams into one slice wait behind each other, so W is 24
+    window = CONTENDED_WINDOW;
+    bring_up(10);
+    clear_to(make_pair(16'h7800, 16'h8800));
+    query_mode = QUERY_RANDOM;
+
+    // CLEAR behind a one-slice stream on its own port
+    worst = -1;
+    for (int count = 6; count < 10; count++) begin
+      progress($sformatf("%0d tiles for slice 0 on fp1, then a CLEAR on fp1 accepted with pwr_req", count));
+      start = cycle;
+      push_slice_stream(1, 0, count);
+      push(1, make_clear(make_pair(16'h7000 + 16'(count), 16'h9000)));
+      request_with(1, KIND_CLEAR);
+      progress($sformatf("pwr_req sampled high %0d cycles after the stream started", request_high - start));
+      finish_drain($sformatf("CLEAR behind %0d tiles for slice 0 on fp1", count), drain, acknowledge);
+      worst = (drain > worst) ? drain : worst;
+    end
+    $display("drain: CLEAR behind a one-slice stream on its port: worst d = r+%0d", worst);
+
+    // CLEAR on fp0 beside a one-slice stream on fp1, the request one cycle later each time
+    worst = -1;
+    for (int offset = 8; offset < 12; offset++) begin
+      progress($sformatf("tiles for slice 0 on fp1, a CLEAR on fp0 with pwr_req %0d cycles later", offset));
+      start = cycle;
+      push_slice_stream(1, 0, 16);
+      run(offset);
+      push(0, make_clear(make_pair(16'h7100 + 16'(offset), 16'h9100)));
+      request_with(0, KIND_CLEAR);
+      progress($sformatf("pwr_req sampled high %0d cycles after the stream started", request_high - start));
+      finish_drain($sformatf("CLEAR on fp0 beside a slice 0 stream, phase %0d", offset), drain, acknowledge);
+      worst = (drain > worst) ? drain : worst;
+    end
+    $display("drain: CLEAR beside a one-slice stream: worst d = r+%0d", worst);
+
+    // CLEAR with nothing ahead and the links idle
+    worst = -1;
+    for (int port = 0; port < 2; port++) begin
+      progress($sformatf("CLEAR alone on fp%0d accepted with pwr_req", port));
+      push(port, make_clear(make_pair(16'h7200, 16'h9200 + 16'(port))));
+      request_with(port, KIND_CLEAR);
+      finish_drain($sformatf("CLEAR alone on fp%0d", port), drain, acknowledge);
+      worst = (drain > worst) ? drain : worst;
+    end
+    $display("drain: CLEAR with nothing ahead: worst d = r+%0d", worst);
+
+    // Slices 0 and 1 share update port 0, so their last updates meet and one waits in its holding register
+    worst = -1;
+    together = 0;
+    for (int offset = 12; offset < 16; offset++) begin
+      progress($sformatf("tiles for slice 0 on fp0 and slice 1 on fp1, pwr_req %0d cycles later", offset));
+      push_slice_stream(0, 0, 16);
+      push_slice_stream(1, 1, 16);
+      last_accept = '{-1, -1};
+      for (int k = 0; k <= offset; k++) begin
+        if (k == offset)
+          pwr_req = 1'b1;
+        next_cycle();
+        for (int p = 0; p < 2; p++)
+          if (accepted[p])
+            last_accept[p] = cycle - 1;
+      end
+      progress($sformatf("last tiles accepted in r-%0d on fp0 and r-%0d on fp1",
+                         request_high - last_accept[0], request_high - last_accept[1]));
+      if (last_accept[0] == last_accept[1])
+        together++;
+      finish_drain($sformatf("slices 0 and 1 on update port 0, phase %0d", offset), drain, acknowledge);
+      worst = (drain > worst) ? drain : worst;
+    end
+    $display("drain: last updates of slices 0 and 1 in one cycle: worst d = r+%0d", worst);
+    if (together == 0)
+      fail("no phase accepted the last tiles of slices 0 and 1 in one cycle, so no update waited in a holding register");
+
+    // Lone tile into each slice, seen in level 1 just before pwr_ack rises
+    worst = -1;
+    for (int slice = 0; slice < 4; slice++) begin
+      tile = random_tile_in_slice(slice);
+      progress($sformatf("tile %0d alone on fp%0d accepted with pwr_req", tile, slice % 2));
+      query_mode = QUERY_TARGET;
+      target_level = 0;
+      target_index = tile;
+      logging = 1'b1;
+      result_log.delete();
+      push(slice % 2, widening_tile(tile, 32'h0100));
+      request_with(slice % 2, KIND_TILE);
+      expected = model.value_now(0, tile);
+      finish_drain($sformatf("tile alone in slice %0d", slice), drain, acknowledge);
+      expect_answer(acknowledge - 1, 0, expected, "lone tile in level 1 in the cycle before pwr_ack rose");
+      logging = 1'b0;
+      query_mode = QUERY_RANDOM;
+      worst = (drain > worst) ? drain : worst;
+    end
+    $display("drain: tile alone: worst d = r+%0d", worst);
+
+    wait_idle(400);
+    run(16);
+    sweep();
+    query_mode = QUERY_OFF;
+    run(6);
+    $display("FIGURE drain_cycles %0d", drain_worst);
+  endtask
+
+  // Run 12: one-slice stream on both ports at each phase of its drain
+  task automatic test_drain_stream();
+    int drain;
+    int acknowledge;
+    int phases [4];
+
+    // Streams into one slice wait behind each other, so W is 24
+    window = CONTENDED_WINDOW;
+    bring_up(10);
+    clear_to(make_pair(16'h7800, 16'h8800));
+    query_mode = QUERY_RANDOM;
+    for (int phase = 0; phase < 4; phase++) begin
+      progress($sformatf("tiles for slice 0 on both ports, pwr_req %0d cycles later", 20 + phase));
+      push_slice_stream(0, 0, 40);
+      push_slice_stream(1, 0, 40);
+      run(20 + phase);
+      pwr_req = 1'b1;
+      finish_drain($sformatf("one-slice stream on both ports, phase %0d", phase), drain, acknowledge);
+      phases[phase] = drain;
+    end
+    $display("drain: one-slice stream on both ports: d = r+%0d, r+%0d, r+%0d and r+%0d over four phases, worst r+%0d",
+             phases[0], phases[1], phases[2], phases[3], drain_worst);
+    wait_idle(400);
+    run(16);
+    sweep();
+    query_mode = QUERY_OFF;
+    run(6);
+    $display("FIGURE drain_cycles %0d", drain_worst);
+  endtask
+
   // Random traffic for a number of cycles
   task automatic traffic(int count);
     for (int k = 0; k < count; k++) begin
@@ -1985,6 +2186,8 @@
       "power": test_power();
       "reset": test_reset();
       "mixed": test_mixed();
+      "drain": test_drain();
+      "drain_stream": test_drain_stream();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
