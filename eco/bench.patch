--- a/tb/hiz_tb.sv
+++ b/tb/hiz_tb.sv
@@ -1724,6 +1724,839 @@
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
+  task automatic drain_to_off(string name, output int drain, output int acknowledge);
+    wait_acknowledge(1'b1, DRAIN_LIMIT + 8);
+    acknowledge = cycle;
+    drain = acknowledge - request_high - 4;
+    $display("drain: %s: d = r+%0d, pwr_ack at r+%0d", name, drain, drain + 4);
+    if (drain > DRAIN_LIMIT)
+      fail($sformatf("%s: pwr_ack rose at r+%0d, later than r+%0d", name, drain + 4, DRAIN_LIMIT + 4));
+    if (drain > drain_worst)
+      drain_worst = drain;
+  endtask
+
+  // Withdraw the tiles not yet presented, then power up
+  task automatic power_up_again();
+    port_queue0.delete();
+    port_queue1.delete();
+    run(rng.between(4, 20));
+    pwr_req = 1'b0;
+    wait_acknowledge(1'b0, REFILL_CYCLES + 8);
+    wait_idle(200);
+    run(CONTENDED_WINDOW);
+  endtask
+
+  // Drains that the specification gives exactly
+  function automatic void expect_drain(string name, int drain, int expected);
+    if (drain != expected)
+      fail($sformatf("%s: d = r+%0d, the specification gives r+%0d", name, drain, expected));
+  endfunction
+
+  function automatic void push_slice_stream(int port, int slice, int count);
+    for (int k = 0; k < count; k++)
+      push(port, random_tile(random_tile_in_slice(slice)));
+  endfunction
+
+  // One tile that moves one edge of the bin outwards
+  function automatic bit [543:0] edge_tile(int tile, bit lower, int step);
+    bit [511:0] quads;
+    bit [31:0] bin;
+    int quad;
+    bin = model.bin_bound;
+    quad = rng.below(16);
+    quads = '0;
+    if (lower)
+      quads[32*quad +: 32] = make_pair(low(bin) - 16'(step), low(bin));
+    else
+      quads[32*quad +: 32] = make_pair(high(bin), high(bin) + 16'(step));
+    return tile_packet(tile, 16'(1 << quad), quads, 4'h0);
+  endfunction
+
+  // Bin answer of the query accepted in one cycle, from the log
+  function automatic bit logged_bin(int query_cycle, output bit [31:0] bound);
+    foreach (result_log[i])
+      if ((result_log[i].cycle == query_cycle) && (result_log[i].level == 2) && (result_log[i].answer_level == 2)) begin
+        bound = result_log[i].bound;
+        return 1'b1;
+      end
+    bound = '0;
+    return 1'b0;
+  endfunction
+
+  // Bin queries on both sides of the last update
+  // A bin query reads the bin in the cycle after it is accepted, so the one accepted in d shows every update that
+  // lands by the end of d. The case's last tiles move the bin, so the one accepted in d-1 must still differ.
+  function automatic void expect_bin_landing(string name, int acknowledge, bit [31:0] final_bin);
+    bit [31:0] at_end;
+    bit [31:0] before_end;
+    if (!logged_bin(acknowledge - 4, at_end) || !logged_bin(acknowledge - 5, before_end)) begin
+      fail($sformatf("%s: no bin answer logged for the queries of d-1 and d", name));
+      return;
+    end
+    progress($sformatf("%s: bin %s from the query of d-1, %s from d, %s after the drain", name, pair_text(before_end),
+                       pair_text(at_end), pair_text(final_bin)));
+    if (at_end != final_bin)
+      fail($sformatf("%s: the bin query of d answered %s, so an update landed after d; every update lands by d (%s)",
+                     name, pair_text(at_end), pair_text(final_bin)));
+    if (before_end == final_bin)
+      fail($sformatf("%s: the bin query of d-1 already answered %s, so the drain ended before d", name,
+                     pair_text(final_bin)));
+  endfunction
+
+  // Bin queries on both sides of a CLEAR that ends the drain
+  // The CLEAR holds in the top from d, so the bin query accepted in d-1 shows its pair and the one of d-2 does not.
+  function automatic void expect_bin_cleared(string name, int acknowledge, bit [31:0] pair);
+    bit [31:0] at_end;
+    bit [31:0] before_end;
+    if (!logged_bin(acknowledge - 5, at_end) || !logged_bin(acknowledge - 6, before_end)) begin
+      fail($sformatf("%s: no bin answer logged for the queries of d-2 and d-1", name));
+      return;
+    end
+    progress($sformatf("%s: bin %s from the query of d-2, %s from d-1", name, pair_text(before_end), pair_text(at_end)));
+    if (at_end != pair)
+      fail($sformatf("%s: the bin query of d-1 answered %s, so the CLEAR took effect after d", name, pair_text(at_end)));
+    if (before_end == pair)
+      fail($sformatf("%s: the bin query of d-2 already answered the CLEAR pair, so the drain ended before d", name));
+  endfunction
+
+  // Query the bin in every cycle and log the answers
+  task automatic log_bin_queries();
+    query_mode = QUERY_TARGET;
+    target_level = 2;
+    target_index = 0;
+    logging = 1'b1;
+    result_log.delete();
+  endtask
+
+  // Stream of tiles for one slice, each moving one edge of the bin further than the one before
+  // The tiles of one port land in order, so whichever tile lands last still moves the bin.
+  function automatic void push_edge_stream(int port, int slice, int count, bit lower);
+    for (int k = 0; k < count; k++)
+      push(port, edge_tile(random_tile_in_slice(slice), lower, 16 * (k + 1)));
+  endfunction
+
+  // Drain that a CLEAR ends, checked at the bin, then power up
+  task automatic finish_clear_drain(string name, bit [31:0] pair, output int drain, output int acknowledge);
+    drain_to_off(name, drain, acknowledge);
+    expect_bin_cleared(name, acknowledge, pair);
+    logging = 1'b0;
+    query_mode = QUERY_RANDOM;
+    power_up_again();
+  endtask
+
+  // Drain that a tile update ends, checked at the bin, then power up
+  task automatic finish_tile_drain(string name, bit [31:0] final_bin, output int drain, output int acknowledge);
+    drain_to_off(name, drain, acknowledge);
+    expect_bin_landing(name, acknowledge, final_bin);
+    logging = 1'b0;
+    query_mode = QUERY_RANDOM;
+    power_up_again();
+  endtask
+
+  // Query tiles, their blocks and the bin, and expect each answer at its own level and equal to the model
+  task automatic expect_levels(int tiles [$], string what);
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
+    if (result_log.size() != 2 * tiles.size() + 1)
+      fail($sformatf("%s: %0d answers logged for %0d queries", what, result_log.size(), 2 * tiles.size() + 1));
+    foreach (result_log[i]) begin
+      level = result_log[i].level;
+      if ((result_log[i].answer_level != level) || (result_log[i].bound != model.value_now(level, result_log[i].index)))
+        fail($sformatf("%s: %s %0d answered %s at res_level %0d, the model has %s", what, level_name(level),
+                       result_log[i].index, pair_text(result_log[i].bound), result_log[i].answer_level,
+                       pair_text(model.value_now(level, result_log[i].index))));
+    end
+    progress($sformatf("%s: %0d answers read back", what, result_log.size()));
+  endtask
+
+  // Query tiles, their blocks and the bin, and expect the CLEAR pair from each
+  task automatic expect_cleared(int tiles [2], bit [31:0] pair, string what);
+    int listed [$];
+    foreach (tiles[k])
+      listed.push_back(tiles[k]);
+    expect_levels(listed, what);
+    foreach (tiles[k])
+      if ((model.value_now(0, tiles[k]) != pair) || (model.value_now(1, block_of_tile(tiles[k])) != pair))
+        fail($sformatf("%s: the model does not hold the CLEAR pair %s for tile %0d and its block", what,
+                       pair_text(pair), tiles[k]));
+    if (model.bin_bound != pair)
+      fail($sformatf("%s: the model's bin %s is not the CLEAR pair %s", what, pair_text(model.bin_bound), pair_text(pair)));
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
+  // Raise pwr_req in the cycle that accepts a packet on each port, both ports idle and ready before
+  // A CLEAR's credits return some cycles after it is sent, so the links are given 16 cycles to settle first.
+  task automatic request_both(bit [543:0] packet0, bit [543:0] packet1);
+    wait_idle(200);
+    run(16);
+    wait_ready(CLEAR_OPEN_LIMIT);
+    push(0, packet0);
+    push(1, packet1);
+    pwr_req = 1'b1;
+    next_cycle();
+    if (!accepted[0] || !accepted[1] || (request_high != cycle - 1))
+      fail("two packets presented to ready ports with pwr_req were not both accepted in r");
+  endtask
+
+  // Drains of CLEARs, reserved packets and an idle request, and the deepest wait for one link
+  task automatic drain_packet_cases();
+    int drain;
+    int acknowledge;
+    int worst;
+    int accept_tile;
+    int accept_clear;
+    int found;
+    int tile;
+    int accepts [$];
+    int landed [$];
+    int cleared_tiles [2];
+    bit waiting;
+    string name;
+    bit [31:0] pair;
+    bit [31:0] other_pair;
+    bit [31:0] final_bin;
+
+    // CLEARs on both ports in r
+    // They take effect in one step with the pair of fp1, so the bin queries of d-2 and d-1 place it at d = r+2.
+    name = "CLEARs on both ports";
+    pair = make_pair(16'h7500, 16'h9500);
+    other_pair = make_pair(16'h7580, 16'h9580);
+    progress("CLEARs on fp0 and fp1 accepted together with pwr_req");
+    log_bin_queries();
+    request_both(make_clear(other_pair), make_clear(pair));
+    finish_clear_drain(name, pair, drain, acknowledge);
+    expect_drain(name, drain, 2);
+
+    // CLEAR and a tile in one cycle, in either port order
+    // The tile goes first and is erased, and the top drops it at its port, so the CLEAR alone sets d = r+2.
+    for (int port = 0; port < 2; port++) begin
+      name = $sformatf("CLEAR on fp%0d and a tile on fp%0d", port, 1 - port);
+      pair = make_pair(16'h7600 + 16'(port), 16'h9600);
+      cleared_tiles[0] = random_tile_in_slice(rng.below(4));
+      cleared_tiles[1] = random_tile_in_slice(rng.below(4));
+      progress($sformatf("%s (tile %0d) accepted together with pwr_req", name, cleared_tiles[0]));
+      log_bin_queries();
+      if (port == 0)
+        request_both(make_clear(pair), widening_tile(cleared_tiles[0], 32'h0100));
+      else
+        request_both(widening_tile(cleared_tiles[0], 32'h0100), make_clear(pair));
+      drain_to_off(name, drain, acknowledge);
+      expect_bin_cleared(name, acknowledge, pair);
+      expect_drain(name, drain, 2);
+      expect_cleared(cleared_tiles, pair, $sformatf("%s, read with the slices off", name));
+      logging = 1'b0;
+      query_mode = QUERY_RANDOM;
+      power_up_again();
+    end
+
+    // CLEAR behind a tile on its port, accepted 1, 2 and 3 cycles before r
+    // The CLEAR takes effect once the tile's update is in the top, which the bin queries place at d.
+    worst = -1;
+    for (int ahead = 1; ahead < 4; ahead++) begin
+      int port;
+      port = ahead % 2;
+      tile = random_tile_in_slice(rng.below(4));
+      pair = make_pair(16'h7700 + 16'(ahead), 16'h9700);
+      name = $sformatf("CLEAR behind a tile on fp%0d, accepted in r-%0d", port, ahead);
+      progress($sformatf("tile %0d and a CLEAR on fp%0d, pwr_req %0d cycles after the CLEAR", tile, port, ahead));
+      wait_idle(200);
+      wait_ready(CLEAR_OPEN_LIMIT);
+      log_bin_queries();
+      push(port, widening_tile(tile, 32'h0100));
+      push(port, make_clear(pair));
+      wait_accept(port, accept_tile);
+      wait_accept(port, accept_clear);
+      while (cycle < accept_clear + ahead)
+        next_cycle();
+      pwr_req = 1'b1;
+      next_cycle();
+      if (request_high != accept_clear + ahead)
+        fail($sformatf("%s: pwr_req sampled high at c+%0d after the CLEAR, the case needs c+%0d", name,
+                       request_high - accept_clear, ahead));
+      progress($sformatf("tile accepted in r-%0d, CLEAR in r-%0d", request_high - accept_tile, request_high - accept_clear));
+      finish_clear_drain(name, pair, drain, acknowledge);
+      worst = (drain > worst) ? drain : worst;
+    end
+    $display("drain: CLEAR behind a tile, accepted 1 to 3 cycles before r: worst d = r+%0d", worst);
+
+    // Reserved packets alone in r, d = r+2
+    for (int kind = 2; kind < 4; kind++) begin
+      name = $sformatf("reserved packet of kind %0d alone on fp%0d", kind, kind % 2);
+      progress($sformatf("%s accepted with pwr_req", name));
+      wait_idle(200);
+      run(16);
+      push(kind % 2, reserved_packet(2'(kind), filler()));
+      request_with(kind % 2, 2'(kind));
+      drain_to_off(name, drain, acknowledge);
+      expect_drain(name, drain, 2);
+      power_up_again();
+    end
+
+    // Request with nothing accepted in r and the links idle, d = r+1
+    name = "idle request, nothing accepted in r";
+    progress($sformatf("%s", name));
+    wait_idle(200);
+    run(16);
+    pwr_req = 1'b1;
+    next_cycle();
+    if (accepted[0] || accepted[1] || (request_high != cycle - 1))
+      fail($sformatf("%s: a packet was accepted in r, or pwr_req was not sampled in r", name));
+    drain_to_off(name, drain, acknowledge);
+    expect_drain(name, drain, 1);
+    power_up_again();
+
+    // CLEAR on fp0 in r beside a one-slice stream on fp1, with a tile of the stream waiting in port register 1
+    // fp1 presents a tile in r and is not ready, so its register holds a tile that cannot move on. Phases at which
+    // fp1 is ready are let run out and skipped, until four phases with the waiting tile are drained.
+    worst = -1;
+    found = 0;
+    for (int offset = 8; (offset < 24) && (found < 4); offset++) begin
+      pair = make_pair(16'h7900 + 16'(offset), 16'h9900);
+      wait_idle(200);
+      run(16);
+      log_bin_queries();
+      push_slice_stream(1, 0, 16);
+      run(offset);
+      waiting = (presented[1] || (queue_size(1) > 0)) && (ready_of(1) !== 1'b1) && (ready_of(0) === 1'b1);
+      if (!waiting) begin
+        progress($sformatf("stream on fp1, %0d cycles in: fp1 ready, phase skipped", offset));
+        logging = 1'b0;
+        wait_idle(200);
+        continue;
+      end
+      found++;
+      name = $sformatf("CLEAR on fp0 beside a slice 0 stream, tile waiting in port register 1, phase %0d", offset);
+      progress($sformatf("stream on fp1, %0d cycles in: fp1 not ready, CLEAR on fp0 with pwr_req", offset));
+      push(0, make_clear(pair));
+      pwr_req = 1'b1;
+      next_cycle();
+      if (!accepted[0] || accepted[1] || (request_high != cycle - 1))
+        fail($sformatf("%s: the CLEAR was not accepted alone in r", name));
+      finish_clear_drain(name, pair, drain, acknowledge);
+      worst = (drain > worst) ? drain : worst;
+    end
+    if (found < 4)
+      fail($sformatf("only %0d phases of the fp1 stream had a tile waiting in port register 1", found));
+    $display("drain: CLEAR beside a one-slice stream with a tile waiting in port register 1: worst d = r+%0d", worst);
+
+    // Five tiles into one idle slice as fast as the ports take them, pwr_req with the fifth
+    // Two go in cycle c and one in each cycle after that the ports allow. The last is accepted in r with two tiles of
+    // the burst in the port registers and one in the link buffer, the deepest wait that one link allows.
+    worst = -1;
+    for (int slice = 0; slice < 4; slice++) begin
+      int burst [5];
+      int start;
+      foreach (burst[k])
+        burst[k] = random_tile_in_slice(slice);
+      wait_idle(200);
+      run(16);
+      wait_ready(CLEAR_OPEN_LIMIT);
+      log_bin_queries();
+      // The first four carry an empty mask and leave every level as it is, so the fifth tile moves the bin alone.
+      for (int k = 0; k < 4; k++)
+        push(k % 2, tile_packet(burst[k], 16'h0000, random_quads(16'h8000, 16'h1000), 4'h0));
+      push(0, edge_tile(burst[4], slice % 2, 32'h0100));
+      start = cycle;
+      accepts.delete();
+      while (accepts.size() < 4) begin
+        if (cycle > start + CLEAR_OPEN_LIMIT) begin
+          fail($sformatf("burst of five into slice %0d not taken within %0d cycles", slice, CLEAR_OPEN_LIMIT));
+          break;
+        end
+        next_cycle();
+        for (int p = 0; p < 2; p++)
+          if (accepted[p])
+            accepts.push_back(cycle - 1 - start);
+      end
+
+      // The fifth tile presents on fp0, whose ready comes from registers
+      while (ready_of(0) !== 1'b1) begin
+        if (cycle > start + CLEAR_OPEN_LIMIT) begin
+          fail($sformatf("burst of five into slice %0d: fp0 did not take the fifth tile", slice));
+          break;
+        end
+        next_cycle();
+      end
+      pwr_req = 1'b1;
+      next_cycle();
+      if (!accepted[0] || (request_high != cycle - 1))
+        fail($sformatf("burst of five into slice %0d: the fifth tile was not accepted in r", slice));
+      accepts.push_back(request_high - start);
+      final_bin = model.bin_bound;
+      name = $sformatf("burst of five into idle slice %0d, accepted in c+%0d, c+%0d, c+%0d, c+%0d and r = c+%0d",
+                       slice, accepts[0], accepts[1], accepts[2], accepts[3], accepts[4]);
+      drain_to_off(name, drain, acknowledge);
+      expect_bin_landing(name, acknowledge, final_bin);
+      landed = '{burst[0], burst[1], burst[2], burst[3], burst[4]};
+      expect_levels(landed, $sformatf("%s, read with the slices off", name));
+      query_mode = QUERY_RANDOM;
+      power_up_again();
+      worst = (drain > worst) ? drain : worst;
+    end
+    $display("drain: burst of five tiles into one idle slice, the last in r: worst d = r+%0d", worst);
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
+    int landed [$];
+    string name;
+    bit [31:0] pair;
+    bit [31:0] final_bin;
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
+      pair = make_pair(16'h7000 + 16'(count), 16'h9000);
+      log_bin_queries();
+      push_slice_stream(1, 0, count);
+      push(1, make_clear(pair));
+      request_with(1, KIND_CLEAR);
+      progress($sformatf("pwr_req sampled high %0d cycles after the stream started", request_high - start));
+      finish_clear_drain($sformatf("CLEAR behind %0d tiles for slice 0 on fp1", count), pair, drain, acknowledge);
+      worst = (drain > worst) ? drain : worst;
+    end
+    $display("drain: CLEAR behind a one-slice stream on its port: worst d = r+%0d", worst);
+
+    // CLEAR on fp0 beside a one-slice stream on fp1, the request one cycle later each time
+    worst = -1;
+    for (int offset = 8; offset < 12; offset++) begin
+      progress($sformatf("tiles for slice 0 on fp1, a CLEAR on fp0 with pwr_req %0d cycles later", offset));
+      start = cycle;
+      pair = make_pair(16'h7100 + 16'(offset), 16'h9100);
+      log_bin_queries();
+      push_slice_stream(1, 0, 16);
+      run(offset);
+      push(0, make_clear(pair));
+      request_with(0, KIND_CLEAR);
+      progress($sformatf("pwr_req sampled high %0d cycles after the stream started", request_high - start));
+      finish_clear_drain($sformatf("CLEAR on fp0 beside a slice 0 stream, phase %0d", offset), pair, drain, acknowledge);
+      worst = (drain > worst) ? drain : worst;
+    end
+    $display("drain: CLEAR beside a one-slice stream: worst d = r+%0d", worst);
+
+    // CLEAR with nothing ahead and the links idle
+    // The specification gives d = r+2. The CLEAR holds in the top from d, which the bin queries of d-2 and d-1 show.
+    worst = -1;
+    for (int port = 0; port < 2; port++) begin
+      name = $sformatf("CLEAR alone on fp%0d", port);
+      pair = make_pair(16'h7200, 16'h9200 + 16'(port));
+      progress($sformatf("CLEAR alone on fp%0d accepted with pwr_req", port));
+      if (model.bin_bound == pair)
+        fail($sformatf("%s: the bin already holds the CLEAR pair, so the queries cannot show the CLEAR", name));
+      log_bin_queries();
+      push(port, make_clear(pair));
+      request_with(port, KIND_CLEAR);
+      finish_clear_drain(name, pair, drain, acknowledge);
+      expect_drain(name, drain, 2);
+      worst = (drain > worst) ? drain : worst;
+    end
+    $display("drain: CLEAR with nothing ahead: worst d = r+%0d", worst);
+
+    // Slices 0 and 1 share update port 0, so their last updates meet and one waits in its holding register
+    // The slice 0 tiles lower the bin and the slice 1 tiles raise it, so the held update still moves the bin.
+    worst = -1;
+    together = 0;
+    for (int offset = 12; offset < 16; offset++) begin
+      progress($sformatf("tiles for slice 0 on fp0 and slice 1 on fp1, pwr_req %0d cycles later", offset));
+      log_bin_queries();
+      push_edge_stream(0, 0, 16, 1'b1);
+      push_edge_stream(1, 1, 16, 1'b0);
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
+      finish_tile_drain($sformatf("slices 0 and 1 on update port 0, phase %0d", offset), model.bin_bound, drain, acknowledge);
+      worst = (drain > worst) ? drain : worst;
+    end
+    $display("drain: last updates of slices 0 and 1 in one cycle: worst d = r+%0d", worst);
+    if (together == 0)
+      fail("no phase accepted the last tiles of slices 0 and 1 in one cycle, so no update waited in a holding register");
+
+    // Lone tile into each slice
+    // The specification gives d = r+9. The tile widens the bin, so the bin queries of d-1 and d place the last
+    // landing exactly, and the levels are read again while the slices are off.
+    worst = -1;
+    for (int slice = 0; slice < 4; slice++) begin
+      tile = random_tile_in_slice(slice);
+      name = $sformatf("tile alone in slice %0d", slice);
+      progress($sformatf("tile %0d alone on fp%0d accepted with pwr_req", tile, slice % 2));
+      log_bin_queries();
+      push(slice % 2, widening_tile(tile, 32'h0100));
+      request_with(slice % 2, KIND_TILE);
+      final_bin = model.bin_bound;
+      drain_to_off(name, drain, acknowledge);
+      expect_drain(name, drain, 9);
+      expect_bin_landing(name, acknowledge, final_bin);
+      landed = '{tile};
+      expect_levels(landed, $sformatf("%s, read with the slices off", name));
+      query_mode = QUERY_RANDOM;
+      power_up_again();
+      worst = (drain > worst) ? drain : worst;
+    end
+    $display("drain: tile alone: worst d = r+%0d", worst);
+
+    // Two tiles into idle slices on one update port, accepted together with pwr_req
+    // Their updates reach the port in one cycle, so one waits in its holding register and lands in the bin a cycle
+    // after the other. One tile lowers the bin and the other raises it, so the bin query of d-1 misses one of them.
+    worst = -1;
+    for (int port = 0; port < 2; port++) begin
+      pair_tiles[0] = random_tile_in_slice(2 * port);
+      pair_tiles[1] = random_tile_in_slice(2 * port + 1);
+      name = $sformatf("tiles alone in slices %0d and %0d on update port %0d", 2 * port, 2 * port + 1, port);
+      progress($sformatf("tiles %0d on fp0 and %0d on fp1 accepted together with pwr_req", pair_tiles[0], pair_tiles[1]));
+      run(16);
+      wait_idle(200);
+      wait_ready(CLEAR_OPEN_LIMIT);
+      log_bin_queries();
+      push(0, edge_tile(pair_tiles[0], 1'b1, 32'h0100));
+      push(1, edge_tile(pair_tiles[1], 1'b0, 32'h0100));
+      pwr_req = 1'b1;
+      next_cycle();
+      if (!accepted[0] || !accepted[1] || (request_high != cycle - 1))
+        fail($sformatf("%s: the two tiles were not both accepted in r", name));
+      final_bin = model.bin_bound;
+      drain_to_off(name, drain, acknowledge);
+      expect_bin_landing(name, acknowledge, final_bin);
+      landed = '{pair_tiles[0], pair_tiles[1]};
+      expect_levels(landed, $sformatf("%s, read with the slices off", name));
+      query_mode = QUERY_RANDOM;
+      power_up_again();
+      worst = (drain > worst) ? drain : worst;
+    end
+    $display("drain: two tiles on one update port: worst d = r+%0d", worst);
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
+      if (request)
+        log_bin_queries();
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
+        finish_clear_drain($sformatf("CLEAR over a held level-2 update, CLEAR in c+%0d", offset), pair, drain, acknowledge);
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
+      name = $sformatf("CLEAR alone on fp%0d before the credit check", port);
+      pair = make_pair(16'h7300, 16'h9300 + 16'(port));
+      log_bin_queries();
+      push(port, make_clear(pair));
+      request_with(port, KIND_CLEAR);
+      finish_clear_drain(name, pair, drain, acknowledge);
+      expect_drain(name, drain, 2);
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
+      log_bin_queries();
+      send_together(random_tile(burst[0]), random_tile(burst[1]));
+
+      // Move one edge of the bin with each tile of r, so the last landing shows whichever goes last
+      push(0, edge_tile(burst[2], 1'b1, 32'h0100));
+      push(1, edge_tile(burst[3], 1'b0, 32'h0100));
+      pwr_req = 1'b1;
+      next_cycle();
+      if (!accepted[0] || (request_high != cycle - 1))
+        fail($sformatf("burst into slice %0d: the third tile was not accepted on fp0 in r", slice));
+      landed = '{burst[0], burst[1], burst[2]};
+      if (accepted[1])
+        landed.push_back(burst[3]);
+      final_bin = model.bin_bound;
+      name = $sformatf("burst into idle slice %0d, two tiles in r-1 and %0d in r", slice, accepted[0] + accepted[1]);
+      drain_to_off(name, drain, acknowledge);
+      expect_bin_landing(name, acknowledge, final_bin);
+      expect_levels(landed, $sformatf("%s, read with the slices off", name));
+      query_mode = QUERY_RANDOM;
+      power_up_again();
+      worst = (drain > worst) ? drain : worst;
+    end
+    $display("drain: burst of two tiles in r-1 and two presented in r into one idle slice: worst d = r+%0d", worst);
+
+    drain_packet_cases();
+    drain_stream_cases();
+
+    wait_idle(400);
+    run(16);
+    sweep();
+    query_mode = QUERY_OFF;
+    run(6);
+    $display("FIGURE drain_cycles %0d", drain_worst);
+  endtask
+
+  // Longest drains: the one-slice stream on both ports at four phases, and four tiles into one idle slice
+  task automatic drain_stream_cases();
+    int drain;
+    int acknowledge;
+    int phases [4];
+    int worst;
+    int start;
+    int refusing;
+    int last_accept [2];
+    int burst [4];
+    int landed [$];
+    string name;
+    bit [31:0] final_bin;
+
+    // The fp0 tiles lower the bin and the fp1 tiles raise it, so the last update to land moves the bin.
+    worst = -1;
+    for (int phase = 0; phase < 4; phase++) begin
+      progress($sformatf("tiles for slice 0 on both ports, pwr_req %0d cycles later", 20 + phase));
+      log_bin_queries();
+      push_edge_stream(0, 0, 40, 1'b1);
+      push_edge_stream(1, 0, 40, 1'b0);
+      run(20 + phase);
+      pwr_req = 1'b1;
+      next_cycle();
+      finish_tile_drain($sformatf("one-slice stream on both ports, phase %0d", phase), model.bin_bound, drain, acknowledge);
+      phases[phase] = drain;
+      worst = (drain > worst) ? drain : worst;
+    end
+    $display("drain: one-slice stream on both ports: d = r+%0d, r+%0d, r+%0d and r+%0d over four phases, worst r+%0d",
+             phases[0], phases[1], phases[2], phases[3], worst);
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
+      log_bin_queries();
+      send_together(random_tile(burst[0]), random_tile(burst[1]));
+      start = cycle - 1;
+
+      // Move one edge of the bin with each of the last two tiles, since the ports take turns in either order
+      push(0, edge_tile(burst[2], 1'b1, 32'h0100));
+      push(1, edge_tile(burst[3], 1'b0, 32'h0100));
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
+      final_bin = model.bin_bound;
+      name = $sformatf("burst of four tiles into idle slice %0d at the ports' rate, r = c+%0d", slice, request_high - start);
+      drain_to_off(name, drain, acknowledge);
+      expect_bin_landing(name, acknowledge, final_bin);
+      landed = '{burst[0], burst[1], burst[2], burst[3]};
+      expect_levels(landed, $sformatf("%s, read with the slices off", name));
+      query_mode = QUERY_RANDOM;
+      power_up_again();
+      worst = (drain > worst) ? drain : worst;
+    end
+    $display("drain: burst of four tiles into one idle slice at the ports' rate: worst d = r+%0d", worst);
+  endtask
+
+  // Run 12: one-slice stream on both ports at each phase of its drain
+  task automatic test_drain_stream();
+    // Streams into one slice wait behind each other, so W is 24
+    window = CONTENDED_WINDOW;
+    bring_up(10);
+    clear_to(make_pair(16'h7800, 16'h8800));
+    query_mode = QUERY_RANDOM;
+    drain_stream_cases();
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
@@ -1985,6 +2818,8 @@
       "power": test_power();
       "reset": test_reset();
       "mixed": test_mixed();
+      "drain": test_drain();
+      "drain_stream": test_drain_stream();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
