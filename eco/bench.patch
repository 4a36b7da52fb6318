--- a/tb/hiz_tb.sv
+++ b/tb/hiz_tb.sv
@@ -1724,6 +1724,440 @@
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
+  // Query tiles, their blocks and the bin, and expect the CLEAR pair from each
+  task automatic expect_cleared(int tiles [2], bit [31:0] pair, string what);
+    query_entry query;
+    query_mode_t previous;
+    int level;
+    previous = query_mode;
+
+    // Let the results of earlier queries return first
+    query_mode = QUERY_OFF;
+    run(4);
+    query_list.delete();
+    result_log.delete();
+    logging = 1'b1;
+    query.cycle = 0;
+    foreach (tiles[k]) begin
+      query.level = 1;
+      query.index = block_of_tile(tiles[k]);
+      query_list.push_back(query);
+      query.level = 0;
+      query.index = tiles[k];
+      query_list.push_back(query);
+    end
+    query.level = 2;
+    query.index = 0;
+    query_list.push_back(query);
+    query_mode = QUERY_LIST;
+    while (query_list.size() > 0)
+      next_cycle();
+    run(4);
+    logging = 1'b0;
+    query_mode = previous;
+
+    if (result_log.size() != 2 * $size(tiles) + 1)
+      fail($sformatf("%s: %0d answers logged for %0d queries", what, result_log.size(), 2 * $size(tiles) + 1));
+    foreach (result_log[i]) begin
+      level = result_log[i].level;
+      if ((result_log[i].answer_level != level) || (result_log[i].bound != pair) ||
+          (model.value_now(level, result_log[i].index) != pair))
+        fail($sformatf("%s: %s %0d answered %s at res_level %0d (model %s), expected the CLEAR pair %s",
+                       what, level_name(level), result_log[i].index, pair_text(result_log[i].bound),
+                       result_log[i].answer_level, pair_text(model.value_now(level, result_log[i].index)),
+                       pair_text(pair)));
+    end
+  endtask
+
+  // Run until the port queues are empty, and fail on a packet that waits too long at its port
+  task automatic wait_taken(int limit, output int worst, output int taken);
+    int waited [2];
+    waited = '{0, 0};
+    worst = 0;
+    taken = 0;
+    while (!ports_idle()) begin
+      next_cycle();
+      for (int p = 0; p < 2; p++) begin
+        if (accepted[p]) begin
+          taken++;
+          waited[p] = 0;
+        end else if (presented[p])
+          waited[p]++;
+        if (waited[p] > worst)
+          worst = waited[p];
+        if (waited[p] > limit) begin
+          fail($sformatf("fp%0d presented a packet for %0d cycles without taking it", p, waited[p]));
+          return;
+        end
+      end
+    end
+  endtask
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
+    int offset;
+    bit request;
+    int block;
+    int pair_tiles [2];
+    int accept;
+    int errors;
+    int waited;
+    int taken;
+    int burst [4];
+    bit [31:0] pair;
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
+    // CLEAR over an update held for level 2
+    // Tiles into idle slices 0 and 1 in one cycle give their updates together on update port 0, so one waits in its
+    // holding register. The CLEAR behind them must discard it, and the sweep moves the CLEAR past that cycle.
+    worst = -1;
+    for (int round = 0; round < 20; round++) begin
+      offset = 1 + round % 10;
+      request = (round >= 10);
+      block = rng.below(BLOCKS);
+      pair_tiles[0] = random_tile_in_block_slice(block, 0);
+      if (round % 2 == 1)
+        block = (block + 1 + rng.below(BLOCKS - 1)) % BLOCKS;
+      pair_tiles[1] = random_tile_in_block_slice(block, 1);
+      pair = make_pair(16'h7A00 + 16'(round), 16'h8600 - 16'(round));
+      progress($sformatf("tiles %0d (slice 0) on fp0 and %0d (slice 1) on fp1 in cycle c, CLEAR on fp0 in c+%0d%s",
+                         pair_tiles[0], pair_tiles[1], offset, request ? " with pwr_req" : ""));
+      run(16);
+      send_together(widening_tile(pair_tiles[0], 32'h0100), widening_tile(pair_tiles[1], 32'h0100));
+      start = cycle - 1;
+      run(offset - 1);
+      push(0, make_clear(pair));
+      if (request) begin
+        request_with(0, KIND_CLEAR);
+        accept = request_high;
+      end else
+        wait_accept(0, accept);
+      if (accept != start + offset)
+        fail($sformatf("CLEAR accepted in c+%0d, the case needs c+%0d", accept - start, offset));
+      if (request) begin
+        finish_drain($sformatf("CLEAR over a held level-2 update, CLEAR in c+%0d", offset), drain, acknowledge);
+        worst = (drain > worst) ? drain : worst;
+      end else
+        while (cycle <= accept + CONTENDED_WINDOW)
+          next_cycle();
+      errors = failures;
+      expect_cleared(pair_tiles, pair, "held level-2 update under a CLEAR");
+      $display("drain: CLEAR over a held level-2 update, CLEAR in c+%0d%s: blocks %0d and %0d, tiles and bin %s the CLEAR pair",
+               offset, request ? " with pwr_req" : "", block_of_tile(pair_tiles[0]), block_of_tile(pair_tiles[1]),
+               (failures == errors) ? "return" : "do not return");
+    end
+    $display("drain: CLEAR over a held level-2 update: worst d = r+%0d", worst);
+
+    // Credits after a drain that a CLEAR alone ends
+    // The drain ends while the CLEAR's credits are still out, so after the power-up every link must again hold exactly four.
+    for (int port = 0; port < 2; port++) begin
+      progress($sformatf("CLEAR alone on fp%0d with pwr_req, power-down and up, then a CLEAR and tiles into every slice", port));
+      push(port, make_clear(make_pair(16'h7300, 16'h9300 + 16'(port))));
+      request_with(port, KIND_CLEAR);
+      finish_drain($sformatf("CLEAR alone on fp%0d before the credit check", port), drain, acknowledge);
+      push(port, make_clear(make_pair(16'h7400, 16'h8C00 - 16'(port))));
+      wait_accept(port, accept);
+      for (int slice = 0; slice < 4; slice++)
+        for (int k = 0; k < 6; k++) begin
+          push(0, random_tile(random_tile_in_slice(slice)));
+          push(1, random_tile(random_tile_in_slice(slice)));
+        end
+      start = cycle;
+      wait_taken(CLEAR_OPEN_LIMIT, waited, taken);
+      $display("drain: credits after a CLEAR-only drain on fp%0d: d = r+%0d, then %0d tiles taken in %0d cycles, longest wait %0d cycles",
+               port, drain, taken, cycle - start, waited);
+      if (taken != 48)
+        fail($sformatf("credits after a CLEAR-only drain: %0d of 48 tiles taken", taken));
+      run(CONTENDED_WINDOW);
+      sweep();
+    end
+
+    // Burst of four tiles into one idle slice, two in r-1 and two more presented in r with pwr_req
+    // A port is ready only when its register can move on, so fp1 may refuse its second tile in r; that tile then
+    // waits until the power-up and the burst drains as three tiles.
+    worst = -1;
+    for (int slice = 0; slice < 4; slice++) begin
+      foreach (burst[k])
+        burst[k] = random_tile_in_slice(slice);
+      progress($sformatf("tiles %0d and %0d for slice %0d in r-1, tiles %0d and %0d presented in r with pwr_req",
+                         burst[0], burst[1], slice, burst[2], burst[3]));
+      run(16);
+      query_mode = QUERY_TARGET;
+      target_level = 0;
+      target_index = burst[2];
+      logging = 1'b1;
+      result_log.delete();
+      send_together(random_tile(burst[0]), random_tile(burst[1]));
+      push(0, widening_tile(burst[2], 32'h0100));
+      push(1, random_tile(burst[3]));
+      pwr_req = 1'b1;
+      next_cycle();
+      if (!accepted[0] || (request_high != cycle - 1))
+        fail($sformatf("burst into slice %0d: the third tile was not accepted on fp0 in r", slice));
+      expected = model.value_now(0, burst[2]);
+      finish_drain($sformatf("burst into idle slice %0d, two tiles in r-1 and %0d in r", slice, accepted[0] + accepted[1]),
+                   drain, acknowledge);
+      expect_answer(acknowledge - 1, 0, expected, "third tile of the burst in level 1 in the cycle before pwr_ack rose");
+      logging = 1'b0;
+      query_mode = QUERY_RANDOM;
+      worst = (drain > worst) ? drain : worst;
+    end
+    $display("drain: burst of two tiles in r-1 and two presented in r into one idle slice: worst d = r+%0d", worst);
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
+    int worst;
+    int start;
+    int refusing;
+    int last_accept [2];
+    int burst [4];
+    bit [31:0] expected;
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
+
+    // Burst of four tiles into one idle slice as fast as the ports take them, pwr_req with the last
+    // The ports take the four tiles in three cycles, so the last waits behind three others for the link, as in the stream.
+    worst = -1;
+    for (int slice = 0; slice < 4; slice++) begin
+      foreach (burst[k])
+        burst[k] = random_tile_in_slice(slice);
+      progress($sformatf("tiles %0d, %0d, %0d and %0d for slice %0d on fp0, fp1, fp0 and fp1, pwr_req with the last",
+                         burst[0], burst[1], burst[2], burst[3], slice));
+      run(16);
+      query_mode = QUERY_TARGET;
+      target_level = 0;
+      target_index = burst[3];
+      logging = 1'b1;
+      result_log.delete();
+      send_together(random_tile(burst[0]), random_tile(burst[1]));
+      start = cycle - 1;
+      push(0, random_tile(burst[2]));
+      push(1, widening_tile(burst[3], 32'h0100));
+      last_accept = '{-1, -1};
+      while (!ports_idle()) begin
+        if (cycle > start + CLEAR_OPEN_LIMIT) begin
+          fail($sformatf("burst into slice %0d not taken within %0d cycles", slice, CLEAR_OPEN_LIMIT));
+          break;
+        end
+        // Raise the request in the cycle that takes the last tile, which the registered ready shows in advance
+        refusing = 0;
+        for (int p = 0; p < 2; p++)
+          if ((presented[p] || (queue_size(p) > 0)) && (ready_of(p) !== 1'b1))
+            refusing++;
+        if (refusing == 0)
+          pwr_req = 1'b1;
+        next_cycle();
+        for (int p = 0; p < 2; p++)
+          if (accepted[p])
+            last_accept[p] = cycle - 1;
+      end
+      if ((pwr_req !== 1'b1) || (request_high != cycle - 1))
+        fail($sformatf("burst into slice %0d: pwr_req was not sampled high with the last tile", slice));
+      progress($sformatf("burst accepted in c, c+%0d on fp0 and c+%0d on fp1, r = c+%0d",
+                         last_accept[0] - start, last_accept[1] - start, request_high - start));
+      expected = model.value_now(0, burst[3]);
+      finish_drain($sformatf("burst of four tiles into idle slice %0d at the ports' rate, r = c+%0d", slice,
+                             request_high - start), drain, acknowledge);
+      expect_answer(acknowledge - 1, 0, expected, "last tile of the burst in level 1 in the cycle before pwr_ack rose");
+      logging = 1'b0;
+      query_mode = QUERY_RANDOM;
+      worst = (drain > worst) ? drain : worst;
+    end
+    $display("drain: burst of four tiles into one idle slice at the ports' rate: worst d = r+%0d", worst);
+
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
@@ -1985,6 +2419,8 @@
       "power": test_power();
       "reset": test_reset();
       "mixed": test_mixed();
+      "drain": test_drain();
+      "drain_stream": test_drain_stream();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
