// Power handshake around the end of reset

`timescale 1ns/1ps

module hiz_power_reset_tb;

  // Sweep of the pwr_req change against k, the cycle in which rst_n rises
  localparam int RESET_CYCLES = 8;
  localparam int FIRST_OFFSET = -1;
  localparam int LAST_OFFSET = 5;

  // Power-up after reset
  // A power-up after reset skips the refill. It is held to the wake and open steps of a release, counted from L,
  // the first cycle out of reset, so the ports are ready at L+9 at the earliest and at L+10 at the latest.
  localparam int WAKE_CYCLES = 9;
  localparam int POWER_UP_CYCLES = 10;

  // Handshake counts
  localparam int ACK_EARLIEST = 5;
  localparam int ACK_LATEST = 18;
  localparam int RELEASE_CYCLES = 267;

  localparam int OFF_HOLD_CYCLES = 16;
  localparam int TILE_LAND_CYCLES = 12;
  localparam int CYCLE_LIMIT = 6000;
  localparam logic [31:0] FULL_RANGE = 32'hFFFF_0000;

  logic clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [33:0] scan_in = '0;
  wire [33:0] scan_out;
  logic fp0_valid = 1'b0;
  logic fp1_valid = 1'b0;
  logic [543:0] fp0_data = '0;
  logic [543:0] fp1_data = '0;
  wire fp0_ready;
  wire fp1_ready;
  logic qry_valid = 1'b0;
  logic [1:0] qry_level = '0;
  logic [9:0] qry_index = '0;
  wire qry_ready;
  wire res_valid;
  wire [1:0] res_level;
  wire [31:0] res_bound;
  logic pwr_req = 1'b0;
  wire pwr_ack;

  hiz_top dut (
    .clk(clk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .fp0_valid(fp0_valid),
    .fp0_ready(fp0_ready),
    .fp0_data(fp0_data),
    .fp1_valid(fp1_valid),
    .fp1_ready(fp1_ready),
    .fp1_data(fp1_data),
    .qry_valid(qry_valid),
    .qry_ready(qry_ready),
    .qry_level(qry_level),
    .qry_index(qry_index),
    .res_valid(res_valid),
    .res_level(res_level),
    .res_bound(res_bound),
    .pwr_req(pwr_req),
    .pwr_ack(pwr_ack)
  );

  // Run settings
  real period_ns = 0.9433;
  string direction = "raise";
  bit clock_running = 1'b0;

  // Bench state
  int cycle = 0;
  bit watching = 1'b0;
  string case_name = "";
  string case_miss = "";
  string case_log = "";
  int case_base = 0;
  string misses [$];
  int cases_run = 0;

  // Schedule of the current case
  int change_cycle = -1;
  bit change_level = 1'b0;
  int query_stop_cycle = -1;
  int result_cycle = -1;
  int query_ready_from = -1;

  // Outputs sampled late in the last cycle
  int sampled_cycle = -1;
  logic sampled_request = 1'b0;
  logic sampled_ack = 1'b0;
  logic sampled_ready0 = 1'b0;
  logic sampled_ready1 = 1'b0;
  logic sampled_query_ready = 1'b0;
  logic sampled_result_valid = 1'b0;
  logic [1:0] sampled_result_level = '0;
  logic [31:0] sampled_result_bound = '0;

  // Clock
  initial begin
    wait (clock_running);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Watchdog
  initial begin
    wait (clock_running);
    #(period_ns * CYCLE_LIMIT);
    $display("power_reset: watchdog, no end within %0d cycles in case %s", CYCLE_LIMIT, case_name);
    $display("BENCH FAIL watchdog");
    $fatal(1, "BENCH FAIL watchdog");
  end

  // Name a cycle against a reference cycle
  function automatic string at(int n, int base, string label);
    if (n >= base)
      return $sformatf("%s+%0d", label, n - base);
    return $sformatf("%s-%0d", label, base - n);
  endfunction

  // Record the first miss of the case
  function automatic void miss(string reason);
    if (case_miss != "")
      return;
    case_miss = reason;
    $display("power_reset: MISS %s in cycle %s: %s", case_name, at(sampled_cycle, case_base, "k"), reason);
  endfunction

  function automatic bit missed();
    return case_miss != "";
  endfunction

  function automatic bit ports_ready();
    return (sampled_ready0 === 1'b1) || (sampled_ready1 === 1'b1);
  endfunction

  function automatic bit ports_closed();
    return (sampled_ready0 === 1'b0) && (sampled_ready1 === 1'b0);
  endfunction

  // Sample the outputs and check the rules of every cycle
  function automatic void sample();
    sampled_cycle = cycle;
    sampled_request = pwr_req;
    sampled_ack = pwr_ack;
    sampled_ready0 = fp0_ready;
    sampled_ready1 = fp1_ready;
    sampled_query_ready = qry_ready;
    sampled_result_valid = res_valid;
    sampled_result_level = res_level;
    sampled_result_bound = res_bound;
    if (!watching)
      return;
    if ($isunknown({pwr_ack, fp0_ready, fp1_ready, qry_ready, res_valid}))
      miss($sformatf("unknown output: pwr_ack %b fp0_ready %b fp1_ready %b qry_ready %b res_valid %b",
                     pwr_ack, fp0_ready, fp1_ready, qry_ready, res_valid));
    else if ((pwr_ack === 1'b1) && (!ports_closed()))
      miss($sformatf("footprint port ready while pwr_ack is high (fp0_ready %b, fp1_ready %b)", fp0_ready, fp1_ready));
    else if ((query_ready_from >= 0) && (cycle >= query_ready_from) && (qry_ready !== 1'b1))
      miss("qry_ready low after reset");
  endfunction

  // Advance one cycle
  // Inputs change at 20% of the cycle, rst_n at 50% and the outputs are sampled at 90%.
  task automatic tick(bit reset_change = 1'b0, bit reset_level = 1'b0);
    if (reset_change) begin
      #(period_ns * 0.3);
      rst_n = reset_level;
      #(period_ns * 0.4);
    end else
      #(period_ns * 0.7);
    sample();
    @(posedge clk);
    cycle++;
    #(period_ns * 0.2);
  endtask

  // Advance one cycle on the case's schedule and check the query result
  task automatic advance(bit reset_rise = 1'b0);
    if (cycle == change_cycle)
      pwr_req = change_level;
    if (cycle == query_stop_cycle)
      qry_valid = 1'b0;
    tick(reset_rise, 1'b1);
    if (!watching || missed())
      return;
    if (sampled_result_valid !== (sampled_cycle == result_cycle))
      miss($sformatf("res_valid %b, the bin query accepted in the first cycle out of reset returns at %s",
                     sampled_result_valid, (result_cycle < 0) ? "its n+3" : at(result_cycle, case_base, "k")));
    else if ((sampled_cycle == result_cycle) && ((sampled_result_level !== 2'd2) || (sampled_result_bound !== FULL_RANGE)))
      miss($sformatf("bin answered with level %0d bound %h after reset, expected level 2 bound %h",
                     sampled_result_level, sampled_result_bound, FULL_RANGE));
  endtask

  // Tile for a local address, with every quad covered
  function automatic logic [543:0] tile_packet(int index);
    logic [543:0] packet;
    packet = '0;
    for (int q = 0; q < 16; q++)
      packet[32 * q +: 32] = {16'h9000 + 16'(q), 16'h7000 - 16'(q)};
    packet[527:512] = 16'hFFFF;
    packet[537:528] = 10'(index);
    return packet;
  endfunction

  // Offer one tile on fp0 and check that it is accepted
  task automatic offer_tile(int index);
    fp0_data = tile_packet(index);
    fp0_valid = 1'b1;
    advance();
    fp0_valid = 1'b0;
    if (missed())
      return;
    if (sampled_ready0 !== 1'b1) begin
      miss("tile offered in the on state was not accepted");
      return;
    end
    case_log = {case_log, $sformatf(", tile accepted %s", at(sampled_cycle, case_base, "k"))};
    repeat (TILE_LAND_CYCLES) begin
      advance();
      if (missed())
        return;
      if (sampled_ack !== 1'b0) begin
        miss("pwr_ack high in the on state without pwr_req");
        return;
      end
    end
  endtask

  // Watch a request sampled in the on state in cycle r
  // The drain ends at d >= r+1 and pwr_ack rises at d+4, at the latest by r+18.
  task automatic watch_request(int request_cycle);
    while (!missed()) begin
      if (sampled_cycle > request_cycle) begin
        if (!ports_closed()) begin
          miss($sformatf("footprint ports ready at %s, after the request", at(sampled_cycle, request_cycle, "r")));
          return;
        end
        if (sampled_ack === 1'b1) begin
          if (sampled_cycle < request_cycle + ACK_EARLIEST)
            miss($sformatf("pwr_ack rose at %s, before d+4 with d >= r+1", at(sampled_cycle, request_cycle, "r")));
          else
            case_log = {case_log, $sformatf(", request %s ack %s", at(request_cycle, case_base, "k"),
                                            at(sampled_cycle, request_cycle, "r"))};
          return;
        end
        if (sampled_cycle >= request_cycle + ACK_LATEST) begin
          miss($sformatf("pwr_ack still low at %s", at(sampled_cycle, request_cycle, "r")));
          return;
        end
      end else if (sampled_ack !== 1'b0) begin
        miss("pwr_ack high in the on state before the request");
        return;
      end
      advance();
    end
  endtask

  // Watch a release sampled in the off state in cycle u
  task automatic watch_release(int release_cycle);
    while (!missed()) begin
      if (sampled_cycle < release_cycle + RELEASE_CYCLES) begin
        if (sampled_ack !== 1'b1) begin
          miss($sformatf("pwr_ack fell at %s, expected exactly u+%0d", at(sampled_cycle, release_cycle, "u"), RELEASE_CYCLES));
          return;
        end
      end else if (sampled_cycle == release_cycle + RELEASE_CYCLES) begin
        if (sampled_ack !== 1'b0) begin
          miss($sformatf("pwr_ack still high at u+%0d", RELEASE_CYCLES));
          return;
        end
        if (!ports_closed()) begin
          miss($sformatf("footprint ports ready at u+%0d, with pwr_ack falling", RELEASE_CYCLES));
          return;
        end
      end else begin
        fp0_valid = 1'b0;
        if ((sampled_ready0 !== 1'b1) || (sampled_ready1 !== 1'b1))
          miss($sformatf("footprint ports not both ready at u+%0d (fp0_ready %b, fp1_ready %b)",
                         RELEASE_CYCLES + 1, sampled_ready0, sampled_ready1));
        else
          case_log = {case_log, $sformatf(", release %s ack low u+%0d, ready and tile accepted u+%0d",
                                          at(release_cycle, case_base, "k"), RELEASE_CYCLES, RELEASE_CYCLES + 1)};
        return;
      end

      // Offer a tile in the first cycle that the ports must be ready
      if (sampled_cycle == release_cycle + RELEASE_CYCLES) begin
        fp0_data = tile_packet(release_cycle % 1024);
        fp0_valid = 1'b1;
      end
      advance();
    end
    fp0_valid = 1'b0;
  endtask

  // Handshake steps from a settled state
  task automatic request_step();
    int request_cycle;
    request_cycle = cycle;
    pwr_req = 1'b1;
    advance();
    watch_request(request_cycle);
  endtask

  task automatic release_step();
    int release_cycle;
    repeat (3) begin
      advance();
      if (missed())
        return;
      if (sampled_ack !== 1'b1) begin
        miss("pwr_ack low in the off state before the release");
        return;
      end
    end
    release_cycle = cycle;
    pwr_req = 1'b0;
    advance();
    watch_release(release_cycle);
  endtask

  // One case: a reset of the minimum length, pwr_req changed in cycle k+offset
  task automatic run_case(bit raise, int offset);
    bit old_level;
    bit new_level;
    bit taken;
    int fall;
    int rise;
    int leave;
    int ready;
    logic request_previous;

    old_level = !raise;
    new_level = raise;
    case_name = $sformatf("%s %s", raise ? "raise" : "lower", at(offset, 0, "k"));
    case_miss = "";
    case_log = "";
    cases_run++;

    // Assert reset in mid-cycle with the old level of pwr_req
    watching = 1'b0;
    pwr_req = old_level;
    fp0_valid = 1'b0;
    fp1_valid = 1'b0;
    qry_valid = 1'b0;
    fall = cycle;
    rise = fall + RESET_CYCLES;
    case_base = rise;
    change_cycle = rise + offset;
    change_level = new_level;
    query_stop_cycle = -1;
    result_cycle = -1;
    query_ready_from = -1;
    tick(1'b1, 1'b0);
    if (!ports_closed() || (sampled_query_ready !== 1'b0) || (sampled_result_valid !== 1'b0))
      miss("footprint ready, qry_ready or res_valid still high after rst_n fell");
    watching = 1'b1;

    // Hold reset and find the first cycle out of it from qry_ready
    // A bin query waits at the port, so it is accepted in that first cycle.
    qry_level = 2'd2;
    qry_index = '0;
    qry_valid = 1'b1;
    leave = -1;
    request_previous = old_level;
    while ((leave < 0) && !missed()) begin
      advance(cycle == rise);
      if (missed())
        break;
      if (sampled_ack !== request_previous)
        miss($sformatf("pwr_ack %b in reset does not follow pwr_req %b of the cycle before", sampled_ack,
                       request_previous));
      request_previous = sampled_request;
      if (sampled_query_ready === 1'b1) begin
        leave = sampled_cycle;
        query_stop_cycle = leave + 1;
        query_ready_from = leave;
        result_cycle = leave + 3;
      end else if (!ports_closed())
        miss("footprint port ready in reset");
      else if (sampled_cycle >= rise + 3)
        miss("qry_ready still low on the third edge after rst_n rose");
    end
    if (missed()) begin
      finish_case();
      return;
    end
    if ((leave != rise + 2) && (leave != rise + 3))
      miss($sformatf("qry_ready high from %s, the synchronizer releases on the second or third edge",
                     at(leave, rise, "k")));

    // The last edge in reset ends the cycle before leave, so it samples the new level only for an earlier change
    taken = (change_cycle <= leave - 1) ? new_level : old_level;
    case_log = $sformatf("pwr_req %0d to %0d in %s, out of reset in %s, sampled %0d", old_level, new_level,
                         at(change_cycle, rise, "k"), at(leave, rise, "k"), taken);

    if (taken == 1'b0) begin
      // Power up without a refill, with pwr_ack low
      ready = -1;
      while ((ready < 0) && !missed()) begin
        if (sampled_ack !== 1'b0)
          miss("pwr_ack high while the slices power up after a reset with the sample low");
        else if (ports_ready()) begin
          ready = sampled_cycle;
          if ((sampled_ready0 !== 1'b1) || (sampled_ready1 !== 1'b1))
            miss($sformatf("only one footprint port ready (fp0_ready %b, fp1_ready %b)", sampled_ready0, sampled_ready1));
          else if (ready < leave + WAKE_CYCLES)
            miss($sformatf("footprint ports ready at L+%0d, before the slice reset has been held %0d cycles",
                           ready - leave, WAKE_CYCLES - 1));
        end else if (sampled_cycle >= leave + POWER_UP_CYCLES)
          miss($sformatf("footprint ports still not ready at L+%0d (L = %s, first cycle out of reset)",
                         sampled_cycle - leave, at(leave, rise, "k")));
        if ((ready < 0) && !missed())
          advance();
      end
      if (missed()) begin
        finish_case();
        return;
      end
      case_log = {case_log, $sformatf(", ports ready %s (L+%0d, bound L+%0d)", at(ready, rise, "k"), ready - leave,
                                      POWER_UP_CYCLES)};

      if (sampled_request === 1'b1) begin
        // Request already high as the slices come on: served from the first on cycle
        advance();
        watch_request(ready);
        if (!missed())
          release_step();
        if (!missed())
          request_step();
      end else begin
        offer_tile(5);
        if (!missed())
          request_step();
        if (!missed())
          release_step();
      end
    end else begin
      // Slices stay off with pwr_ack high until pwr_req is sampled low
      if (new_level == 1'b0) begin
        while ((sampled_cycle < change_cycle) && !missed()) begin
          if ((sampled_ack !== 1'b1) || !ports_closed())
            miss("pwr_ack low or a port ready in the off state after a reset with the sample high");
          else
            advance();
        end
        if (!missed())
          watch_release(change_cycle);
        if (!missed())
          request_step();
        if (!missed())
          release_step();
      end else begin
        repeat (OFF_HOLD_CYCLES) begin
          if (missed())
            break;
          if (sampled_ack !== 1'b1)
            miss("pwr_ack low in the off state after a reset with the sample high");
          advance();
        end
        if (!missed())
          release_step();
        if (!missed())
          request_step();
      end
    end
    finish_case();
  endtask

  // Report the case
  task automatic finish_case();
    if (missed()) begin
      misses.push_back(case_name);
      $display("power_reset: %s: %s; MISS: %s", case_name, case_log, case_miss);
    end else
      $display("power_reset: %s: %s; pass", case_name, case_log);
    fp0_valid = 1'b0;
    qry_valid = 1'b0;
    change_cycle = -1;
    query_stop_cycle = -1;
    result_cycle = -1;
    query_ready_from = -1;
  endtask

  // Sweep the change of pwr_req over the end of reset
  initial begin
    string list;
    void'($value$plusargs("direction=%s", direction));
    void'($value$plusargs("period_ns=%f", period_ns));
    if ((direction != "raise") && (direction != "lower")) begin
      $display("BENCH FAIL unknown direction %s", direction);
      $fatal(1, "BENCH FAIL unknown direction %s", direction);
    end
    $display("power_reset: direction %s, pwr_req changed in each cycle from k%0d to k+%0d, clock period %0.4f ns",
             direction, FIRST_OFFSET, LAST_OFFSET, period_ns);
    clock_running = 1'b1;
    @(posedge clk);
    #(period_ns * 0.2);
    cycle = 1;
    repeat (2)
      tick();

    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++)
      run_case(direction == "raise", offset);

    if (misses.size() > 0) begin
      list = "";
      foreach (misses[i])
        list = {list, (i > 0) ? ", " : "", misses[i]};
      $display("power_reset: %0d of %0d cases missed", misses.size(), cases_run);
      $display("BENCH FAIL %0d of %0d cases missed: %s", misses.size(), cases_run, list);
      $error("BENCH FAIL %s", list);
      $finish;
    end
    $display("power_reset: %0d cases passed in %0d cycles", cases_run, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
