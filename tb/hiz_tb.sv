// Hierarchical-Z top-level testbench

`timescale 1ns/1ps

module hiz_tb;
  import hiz_model_pkg::*;

  localparam int FAIL_PRINTS = 12;
  localparam int FAIL_LIMIT = 1000;
  localparam int CYCLE_LIMIT = 30000;
  localparam int VISIBLE_LIMIT = 12;
  localparam int CONTENDED_WINDOW = 24;
  localparam int CONTENDED_LIMIT = 23;
  localparam int IDLE_TILE_LIMIT = 8;
  localparam int IDLE_BLOCK_LIMIT = 9;
  localparam int DRAIN_LIMIT = 14;
  localparam int REFILL_CYCLES = 267;
  localparam int RESET_CYCLES = 8;
  localparam int STARTUP_LIMIT = 64;
  localparam int CLEAR_OPEN_LIMIT = 64;

  typedef enum int {QUERY_OFF, QUERY_RANDOM, QUERY_TARGET, QUERY_ROTATE, QUERY_LIST} query_mode_t;
  typedef enum int {POWER_RESET, POWER_STARTUP, POWER_ON, POWER_DRAIN, POWER_OFF, POWER_UP} power_state_t;

  typedef struct {
    int cycle;
    int level;
    int index;
    int window;
  } query_entry;

  typedef struct {
    int cycle;
    int level;
    int index;
    int answer_level;
    bit [31:0] bound;
  } result_entry;

  // Ports
  logic clk;
  logic scan_clk;
  logic rst_n;
  logic scan_en;
  logic [33:0] scan_in;
  wire [33:0] scan_out;
  logic fp0_valid;
  logic fp1_valid;
  logic [543:0] fp0_data;
  logic [543:0] fp1_data;
  wire fp0_ready;
  wire fp1_ready;
  logic qry_valid;
  logic [1:0] qry_level;
  logic [9:0] qry_index;
  wire qry_ready;
  wire res_valid;
  wire [1:0] res_level;
  wire [31:0] res_bound;
  logic pwr_req;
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
  string test_name = "workload";
  int seed = 1;
  bit trace = 1'b0;
  bit clock_running = 1'b0;
  hiz_model model;
  hiz_random rng;

  // Bench state
  int cycle = 0;
  int failures = 0;
  string first_failure = "";
  bit judging = 1'b0;
  int first_reset_cycle = -1;

  bit in_reset = 1'b0;
  int reset_cycle = -100;
  int release_cycle = -100;
  bit reset_change = 1'b0;
  bit reset_level = 1'b0;
  real reset_offset = 0.0;

  bit [543:0] port_queue0 [$];
  bit [543:0] port_queue1 [$];
  bit presented [2] = '{1'b0, 1'b0};
  bit [543:0] presented_packet [2] = '{544'b0, 544'b0};
  bit accepted [2] = '{1'b0, 1'b0};
  bit accepted_clear [2] = '{1'b0, 1'b0};
  int port_gap = 0;
  logic ready_at_drive [2] = '{1'b0, 1'b0};

  query_mode_t query_mode = QUERY_OFF;
  int query_gap = 0;
  int target_level = 0;
  int target_index = 0;
  int rotate_step = 0;
  query_entry query_list [$];
  bit query_presented = 1'b0;
  int query_presented_level = 0;
  int query_presented_index = 0;
  logic query_ready_at_drive = 1'b0;
  query_entry pending [$];
  bit logging = 1'b0;
  result_entry result_log [$];
  int results_checked = 0;
  int block_answers = 0;
  int window = VISIBLE_LIMIT;
  int stale_free = 0;
  int stale_contended = 0;
  int checked_free = 0;
  int checked_contended = 0;
  int late_answers = 0;
  int wrong_answers = 0;

  int recent_tiles [$];
  int accept_cycles [$];
  int accept_tiles [$];
  int tiles_at [int];
  int tiles_accepted = 0;
  int clears_accepted = 0;
  int reserved_accepted = 0;
  int last_clear_cycle = -100;
  int clear_closed_cycles = 0;
  int clear_closed_worst = 0;
  bit clear_waiting = 1'b0;

  power_state_t power_state = POWER_RESET;
  int request_low = 0;
  int request_high = 0;
  int acknowledge_cycle = -100;
  int release_request = -100;
  bit release_unsure = 1'b0;
  int ready_expected_cycle = -100;
  bit power_error = 1'b0;
  bit request_previous = 1'b0;
  int refill_windows [$];
  int ports_open_cycle = -100;
  bit acknowledge_low = 1'b0;
  int power_downs = 0;
  int power_ups = 0;

  // Failure report
  function automatic void fail(string reason);
    failures++;
    if (failures == 1)
      first_failure = reason;
    if (failures <= FAIL_PRINTS)
      $display("BENCH FAIL cycle %0d (%s): %s", cycle, test_name, reason);
    if (failures >= FAIL_LIMIT) begin
      $display("BENCH FAIL %0d failures, stopping; first: %s", failures, first_failure);
      $fatal(1, "BENCH FAIL %s", first_failure);
    end
  endfunction

  function automatic void progress(string text);
    $display("[%0d] %s: %s", cycle, test_name, text);
  endfunction

  // Clocks
  initial begin
    clk = 1'b0;
    scan_clk = 1'b0;
    wait (clock_running);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Watchdog
  initial begin
    wait (clock_running);
    #(period_ns * (CYCLE_LIMIT + 1000));
    $display("BENCH FAIL watchdog: the run did not end within %0d cycles", CYCLE_LIMIT + 1000);
    $fatal(1, "BENCH FAIL watchdog");
  end

  // Port queues
  function automatic int queue_size(int port);
    return (port == 0) ? port_queue0.size() : port_queue1.size();
  endfunction

  function automatic void push(int port, bit [543:0] packet);
    if (port == 0)
      port_queue0.push_back(packet);
    else
      port_queue1.push_back(packet);
  endfunction

  function automatic bit [543:0] pop(int port);
    if (port == 0)
      return port_queue0.pop_front();
    return port_queue1.pop_front();
  endfunction

  function automatic bit ports_idle();
    return (port_queue0.size() == 0) && (port_queue1.size() == 0) && !presented[0] && !presented[1];
  endfunction

  function automatic logic ready_of(int port);
    return (port == 0) ? fp0_ready : fp1_ready;
  endfunction

  // Query choice
  function automatic int recent_tile();
    if (recent_tiles.size() == 0)
      return rng.below(TILES);
    return recent_tiles[rng.below(recent_tiles.size())];
  endfunction

  function automatic void choose_query(output int level, output int index);
    int draw;
    int tile;
    level = 0;
    index = 0;
    case (query_mode)
      QUERY_RANDOM: begin
        draw = rng.below(100);
        tile = rng.chance(70) ? recent_tile() : rng.below(TILES);
        if (draw < 60) begin
          level = 0;
          index = tile;
        end else if (draw < 85) begin
          level = 1;
          index = (rng.below(32) << 5) | block_of_tile(tile);
        end else begin
          level = (draw < 95) ? 2 : 3;
          index = rng.below(TILES);
        end
      end
      QUERY_TARGET: begin
        level = target_level;
        index = target_index;
      end
      QUERY_ROTATE: begin
        level = rotate_step;
        index = (rotate_step == 1) ? block_of_tile(target_index) : target_index;
        rotate_step = (rotate_step + 1) % 3;
      end
      QUERY_LIST: begin
        if (query_list.size() > 0) begin
          level = query_list[0].level;
          index = query_list[0].index;
          void'(query_list.pop_front());
        end
      end
      default: ;
    endcase
  endfunction

  function automatic bit query_wanted();
    if (query_mode == QUERY_OFF)
      return 1'b0;
    if ((query_mode == QUERY_LIST) && (query_list.size() == 0))
      return 1'b0;
    return (query_gap == 0) || !rng.chance(query_gap);
  endfunction

  // Inputs for this cycle
  function automatic void drive_inputs();
    int level;
    int index;
    ready_at_drive[0] = fp0_ready;
    ready_at_drive[1] = fp1_ready;
    query_ready_at_drive = qry_ready;

    for (int p = 0; p < 2; p++)
      if (!presented[p] && (queue_size(p) > 0) && ((port_gap == 0) || !rng.chance(port_gap))) begin
        presented_packet[p] = pop(p);
        presented[p] = 1'b1;
      end
    fp0_valid = presented[0];
    fp1_valid = presented[1];
    if (presented[0])
      fp0_data = presented_packet[0];
    if (presented[1])
      fp1_data = presented_packet[1];

    if (!query_presented && query_wanted()) begin
      choose_query(level, index);
      query_presented = 1'b1;
      query_presented_level = level;
      query_presented_index = index;
    end
    qry_valid = query_presented;
    if (query_presented) begin
      qry_level = 2'(query_presented_level);
      qry_index = 10'(query_presented_index);
    end
  endfunction

  // Level-2 answers for a tile query
  function automatic bit block_answer_allowed(int n, int tile);
    int partner;
    foreach (refill_windows[i])
      if ((n >= refill_windows[i]) && (n <= refill_windows[i] + REFILL_CYCLES + 3))
        return 1'b1;
    partner = word_partner(tile);
    foreach (accept_tiles[i])
      if ((accept_tiles[i] == partner) && (accept_cycles[i] >= n - 14) && (accept_cycles[i] <= n))
        return 1'b1;
    return 1'b0;
  endfunction

  // Query result against the model
  function automatic void check_result(query_entry query);
    int answer_level;
    int entry;
    int stale;
    bit [31:0] bound;
    result_entry record;
    answer_level = int'(res_level);
    bound = res_bound;
    if ($isunknown(res_level) || $isunknown(res_bound)) begin
      fail($sformatf("result of the %s query accepted in cycle %0d is unknown (level %b, bound %h)",
                     level_name(query.level), query.cycle, res_level, res_bound));
      return;
    end

    case (query.level)
      0: begin
        if (answer_level == 0)
          entry = query.index;
        else if (answer_level == 1) begin
          entry = block_of_tile(query.index);
          block_answers++;
          if (!block_answer_allowed(query.cycle, query.index))
            fail($sformatf("tile %0d query of cycle %0d answered from level 2 outside the refill and the word-collision case",
                           query.index, query.cycle));
        end else begin
          fail($sformatf("tile query of cycle %0d answered with res_level %0d", query.cycle, answer_level));
          return;
        end
      end
      1: begin
        entry = query.index % 32;
        if (answer_level != 1) begin
          fail($sformatf("block query of cycle %0d answered with res_level %0d", query.cycle, answer_level));
          return;
        end
      end
      default: begin
        entry = 0;
        if (answer_level != 2) begin
          fail($sformatf("bin query (qry_level %0d) of cycle %0d answered with res_level %0d",
                         query.level, query.cycle, answer_level));
          return;
        end
      end
    endcase

    stale = model.staleness(query.cycle, answer_level, entry, bound, CONTENDED_WINDOW);
    if (query.window == VISIBLE_LIMIT) begin
      checked_free++;
      if (stale > stale_free)
        stale_free = stale;
    end else begin
      checked_contended++;
      if (stale > stale_contended)
        stale_contended = stale;
    end
    if (stale < 0)
      wrong_answers++;
    else if (stale > query.window)
      late_answers++;
    if ((stale < 0) || (stale > query.window))
      fail($sformatf("%s %0d query of cycle %0d: answer %s is not legal in a window of %0d cycles (legal in %0d); state(n-%0d) %s, state(n) %s",
                     level_name(answer_level), entry, query.cycle, pair_text(bound), query.window, stale, query.window,
                     pair_text(model.value_at(query.cycle - query.window, answer_level, entry)),
                     pair_text(model.value_at(query.cycle, answer_level, entry))));
    results_checked++;

    if (logging) begin
      record.cycle = query.cycle;
      record.level = query.level;
      record.index = entry;
      record.answer_level = answer_level;
      record.bound = bound;
      result_log.push_back(record);
    end
  endfunction

  // Power sequence against the specification's table
  function automatic void track_power();
    bit request;
    bit acknowledge;
    request = pwr_req;
    acknowledge = (pwr_ack === 1'b1);
    if (judging && $isunknown(pwr_ack))
      fail("pwr_ack is unknown");

    case (power_state)
      POWER_RESET: begin
        if (judging && (cycle > reset_cycle) && (pwr_ack !== request_previous))
          fail($sformatf("pwr_ack %b in reset does not follow pwr_req %b of the previous cycle", pwr_ack, request_previous));
      end

      POWER_STARTUP: begin
        if ((cycle >= release_cycle + 3) && acknowledge)
          fail("pwr_ack high while the slices power up after reset with pwr_req low");
        if ((fp0_ready === 1'b1) || (fp1_ready === 1'b1)) begin
          if (cycle <= release_cycle + RESET_CYCLES + 1)
            fail($sformatf("footprint port ready %0d cycles after rst_n rose, before the slice reset can have been held %0d cycles",
                           cycle - release_cycle, RESET_CYCLES));
          power_state = POWER_ON;
          ports_open_cycle = cycle;
          progress($sformatf("slices on, footprint ports ready %0d cycles after rst_n rose", cycle - release_cycle));
        end else if (cycle > release_cycle + STARTUP_LIMIT) begin
          if (!power_error)
            fail($sformatf("footprint ports still not ready %0d cycles after reset", STARTUP_LIMIT));
          power_error = 1'b1;
        end
        if (request && (power_state == POWER_STARTUP)) begin
          request_low = cycle;
          request_high = cycle + STARTUP_LIMIT;
          power_state = POWER_DRAIN;
        end
      end

      POWER_ON: begin
        if (acknowledge)
          fail("pwr_ack high in the on state without pwr_req");
        if (cycle == ready_expected_cycle)
          if ((fp0_ready !== 1'b1) || (fp1_ready !== 1'b1))
            fail($sformatf("footprint ports not ready at u+%0d, the cycle after pwr_ack fell", cycle - release_request));
        if (request) begin
          request_low = cycle;
          request_high = cycle;
          power_state = POWER_DRAIN;
          power_downs++;
          progress("pwr_req sampled high in the on state (cycle r)");
        end
      end

      POWER_DRAIN: begin
        if (acknowledge) begin
          if (cycle < request_low + 5)
            fail($sformatf("pwr_ack rose at r+%0d, before d+4 can be reached", cycle - request_low));
          acknowledge_cycle = cycle;
          power_state = POWER_OFF;
          progress($sformatf("pwr_ack rose at r+%0d", cycle - request_high));
          if (!request) begin
            release_request = cycle;
            release_unsure = 1'b1;
            refill_windows.push_back(cycle);
            power_state = POWER_UP;
            progress("pwr_req already low as pwr_ack rises (cycle u)");
          end
        end else if (cycle >= request_high + DRAIN_LIMIT + 4) begin
          if (!power_error)
            fail($sformatf("pwr_ack not high by r+%0d (drain of at most %0d cycles, then d+4)", DRAIN_LIMIT + 4, DRAIN_LIMIT));
          power_error = 1'b1;
        end
      end

      POWER_OFF: begin
        if (!acknowledge && (cycle > release_cycle + 2))
          fail("pwr_ack fell in the off state before pwr_req was sampled low");
        if (!request) begin
          release_request = cycle;
          release_unsure = 1'b0;
          refill_windows.push_back(cycle);
          power_state = POWER_UP;
          progress("pwr_req sampled low in the off state (cycle u)");
        end
      end

      POWER_UP: begin
        if (!acknowledge) begin
          if ((cycle != release_request + REFILL_CYCLES) &&
              !(release_unsure && (cycle == release_request + REFILL_CYCLES + 1)))
            fail($sformatf("pwr_ack fell at u+%0d, the specification gives u+%0d", cycle - release_request, REFILL_CYCLES));
          model.refill();
          power_ups++;
          progress($sformatf("pwr_ack fell at u+%0d, refill done", cycle - release_request));
          if (request) begin
            request_low = cycle;
            request_high = cycle + 1;
            power_state = POWER_DRAIN;
            power_downs++;
            progress("pwr_req already high again as the power-up ends");
          end else begin
            ready_expected_cycle = cycle + 1;
            power_state = POWER_ON;
          end
        end else if (cycle > release_request + REFILL_CYCLES + 1) begin
          if (!power_error)
            fail($sformatf("pwr_ack still high at u+%0d", cycle - release_request));
          power_error = 1'b1;
        end
      end

      default: ;
    endcase
  endfunction

  // Footprint ports that must be closed
  function automatic string closed_reason();
    if (in_reset)
      return "in reset";
    if (cycle <= release_cycle + RESET_CYCLES + 1)
      return "before the slices are on after reset";
    if (cycle == last_clear_cycle + 1)
      return "in the cycle after a CLEAR was accepted";
    case (power_state)
      POWER_DRAIN: if (cycle > request_high) return "after pwr_req was sampled high";
      POWER_OFF: return "while the slices are off";
      POWER_UP: return "before the power-up is done";
      default: ;
    endcase
    return "";
  endfunction

  // Outputs that fall with rst_n, before any clock edge
  function automatic void check_reset_outputs();
    if (res_valid !== 1'b0)
      fail($sformatf("res_valid %b just after rst_n fell", res_valid));
    if (qry_ready !== 1'b0)
      fail($sformatf("qry_ready %b just after rst_n fell", qry_ready));
    for (int p = 0; p < 2; p++)
      if (ready_of(p) !== 1'b0)
        fail($sformatf("fp%0d_ready %b just after rst_n fell", p, ready_of(p)));
  endfunction

  // One cycle of checks at the sample point
  function automatic void sample_cycle();
    bit cleared;
    bit [543:0] packet;
    string reason;
    query_entry query;
    bit expected;

    // Reset edges
    if (rst_n === 1'b0) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        reset_cycle = cycle;
        if (first_reset_cycle < 0)
          first_reset_cycle = cycle;
        model.reset(cycle);
        pending.delete();
        power_state = POWER_RESET;
        power_error = 1'b0;
        last_clear_cycle = -100;
        clear_waiting = 1'b0;
        progress("rst_n asserted");
      end
    end else if (in_reset) begin
      in_reset = 1'b0;
      release_cycle = cycle;
      power_state = pwr_req ? POWER_OFF : POWER_STARTUP;
      acknowledge_cycle = cycle;
      progress($sformatf("rst_n released with pwr_req %0d", pwr_req));
    end
    judging = (first_reset_cycle >= 0) && (cycle >= first_reset_cycle + 2);

    // Results
    expected = (pending.size() > 0) && (pending[0].cycle + 3 == cycle);
    if (judging && (res_valid !== expected))
      fail(expected ? $sformatf("res_valid low in cycle n+3 of the query accepted in cycle %0d", pending[0].cycle)
                    : $sformatf("res_valid %b with no query accepted three cycles earlier", res_valid));
    if (expected) begin
      query = pending.pop_front();
      if (res_valid === 1'b1)
        check_result(query);
    end

    // Readiness
    if (judging) begin
      if (in_reset || (cycle <= release_cycle + 1)) begin
        if (qry_ready !== 1'b0)
          fail($sformatf("qry_ready %b while the block is in reset", qry_ready));
      end else if ((cycle >= release_cycle + 3) && (qry_ready !== 1'b1))
        fail($sformatf("qry_ready %b outside reset", qry_ready));
      reason = closed_reason();
      for (int p = 0; p < 2; p++) begin
        if ($isunknown(ready_of(p)))
          fail($sformatf("fp%0d_ready is unknown", p));
        else if ((reason != "") && (ready_of(p) !== 1'b0))
          fail($sformatf("fp%0d_ready high %s", p, reason));
        if (!in_reset && (cycle > release_cycle + 1) && (ready_at_drive[p] !== ready_of(p)))
          fail($sformatf("fp%0d_ready changed within the cycle after the inputs changed", p));
      end
      if (!in_reset && (cycle > release_cycle + 1) && (query_ready_at_drive !== qry_ready))
        fail("qry_ready changed within the cycle after the inputs changed");
      if (scan_out !== '0)
        fail($sformatf("scan_out %h not low with scan_en low", scan_out));
    end

    // Trace of the cycle
    if (trace)
      $display("[%0d] trace: rst_n %b req %b ack %b ready %b%b qry_ready %b res %b/%0d/%h%s%s%s",
               cycle, rst_n, pwr_req, pwr_ack, fp0_ready, fp1_ready, qry_ready, res_valid, res_level, res_bound,
               presented[0] ? $sformatf(" fp0 kind %0d tile %0d", presented_packet[0][543:542], presented_packet[0][537:528]) : "",
               presented[1] ? $sformatf(" fp1 kind %0d tile %0d", presented_packet[1][543:542], presented_packet[1][537:528]) : "",
               query_presented ? $sformatf(" qry %0d/%0d", query_presented_level, query_presented_index) : "");

    // Queries
    if (query_presented && (qry_ready === 1'b1)) begin
      query.cycle = cycle;
      query.level = query_presented_level;
      query.index = query_presented_index;
      query.window = window;
      pending.push_back(query);
      query_presented = 1'b0;
    end

    // Footprints
    cleared = 1'b0;
    for (int p = 0; p < 2; p++) begin
      accepted[p] = presented[p] && (ready_of(p) === 1'b1);
      accepted_clear[p] = 1'b0;
    end
    for (int p = 0; p < 2; p++)
      if (accepted[p] && (presented_packet[p][543:542] == KIND_TILE)) begin
        packet = presented_packet[p];
        model.merge_tile(int'(packet[537:528]), packet[527:512], packet[511:0]);
        tiles_accepted++;
        tiles_at[cycle] = tiles_at.exists(cycle) ? tiles_at[cycle] + 1 : 1;
        recent_tiles.push_back(int'(packet[537:528]));
        accept_tiles.push_back(int'(packet[537:528]));
        accept_cycles.push_back(cycle);
      end
    for (int p = 0; p < 2; p++)
      if (accepted[p] && (presented_packet[p][543:542] == KIND_CLEAR)) begin
        model.clear_all(presented_packet[p][31:0]);
        cleared = 1'b1;
        accepted_clear[p] = 1'b1;
        clears_accepted++;
      end else if (accepted[p] && presented_packet[p][543]) begin
        reserved_accepted++;
      end
    for (int p = 0; p < 2; p++)
      if (accepted[p])
        presented[p] = 1'b0;
    if (cleared) begin
      last_clear_cycle = cycle;
      clear_waiting = 1'b1;
    end else if (clear_waiting && (cycle > last_clear_cycle + 1) && ((fp0_ready === 1'b1) || (fp1_ready === 1'b1))) begin
      clear_waiting = 1'b0;
      clear_closed_cycles = cycle - last_clear_cycle - 1;
      if (clear_closed_cycles > clear_closed_worst)
        clear_closed_worst = clear_closed_cycles;
    end
    model.commit(cycle, cleared);
    while (recent_tiles.size() > 24)
      void'(recent_tiles.pop_front());
    while ((accept_cycles.size() > 0) && (accept_cycles[0] < cycle - 40)) begin
      void'(accept_cycles.pop_front());
      void'(accept_tiles.pop_front());
    end
    while ((refill_windows.size() > 0) && (refill_windows[0] < cycle - REFILL_CYCLES - 40))
      void'(refill_windows.pop_front());

    // Power handshake
    if (acknowledge_low && (pwr_ack !== 1'b0))
      fail($sformatf("pwr_ack %b while pwr_req has been low since before reset ended", pwr_ack));
    if (!in_reset && (cycle > release_cycle + 2) || (power_state == POWER_RESET))
      track_power();
    request_previous = pwr_req;
  endfunction

  // Cycle step
  // The per-cycle work runs in one process, so the simulator builds it once
  // and not at every call of next_cycle.
  event cycle_done;
  bit cycle_process_on = 1'b0;

  task automatic next_cycle();
    @(cycle_done);
  endtask

  initial begin
    wait (cycle_process_on);
    #(period_ns * 0.01);
    forever begin
      if (cycle > CYCLE_LIMIT) begin
        $display("BENCH FAIL watchdog: %0d cycles without an end", CYCLE_LIMIT);
        $fatal(1, "BENCH FAIL watchdog");
      end
      drive_inputs();
      if (reset_change) begin
        #(period_ns * reset_offset);
        rst_n = reset_level;
        reset_change = 1'b0;
        #(period_ns * 0.02);
        if (!reset_level)
          check_reset_outputs();
        #(period_ns * (0.48 - reset_offset));
      end else
        #(period_ns * 0.5);
      sample_cycle();
      @(posedge clk);
      #(period_ns * 0.25);
      cycle++;
      ->cycle_done;

      // Let the test set up the next cycle
      #(period_ns * 0.01);
    end
  end

  task automatic run(int count);
    for (int k = 0; k < count; k++)
      next_cycle();
  endtask

  // Waits with limits
  task automatic wait_idle(int limit);
    int start;
    start = cycle;
    while (!ports_idle()) begin
      if (cycle > start + limit) begin
        fail($sformatf("footprints still waiting after %0d cycles", limit));
        return;
      end
      next_cycle();
    end
  endtask

  task automatic wait_ready(int limit);
    int start;
    start = cycle;
    while (!((fp0_ready === 1'b1) && (fp1_ready === 1'b1))) begin
      if (cycle > start + limit) begin
        fail($sformatf("footprint ports not ready after %0d cycles", limit));
        return;
      end
      next_cycle();
    end
  endtask

  task automatic wait_acknowledge(bit level, int limit);
    int start;
    start = cycle;
    while (pwr_ack !== level) begin
      if (cycle > start + limit) begin
        fail($sformatf("pwr_ack not %0d after %0d cycles", level, limit));
        return;
      end
      next_cycle();
    end
  endtask

  // Change rst_n within the next cycle at a random phase
  function automatic void set_reset(bit level);
    reset_offset = 0.05 + 0.4 * real'(rng.below(1000)) / 1000.0;
    reset_level = level;
    reset_change = 1'b1;
  endfunction

  // Reset of an exact length
  task automatic pulse_reset(int length);
    set_reset(1'b0);
    run(length);
    set_reset(1'b1);
    next_cycle();
  endtask

  task automatic bring_up(int length);
    pulse_reset(length);
    wait_ready(STARTUP_LIMIT + 8);
  endtask

  // Narrow or widen the visibility window
  // A narrower window starts only once the footprints of the wider one have
  // had a whole wide window to land, so no queued tile delays the new traffic.
  task automatic use_window(int width);
    if (width < window) begin
      wait_idle(2000);
      run(CONTENDED_WINDOW);
    end
    window = width;
  endtask

  // Answer of the query accepted in one cycle
  function automatic void expect_answer(int query_cycle, int level, bit [31:0] expected, string what);
    foreach (result_log[i])
      if (result_log[i].cycle == query_cycle) begin
        if ((result_log[i].answer_level != level) || (result_log[i].bound != expected))
          fail($sformatf("%s: query of cycle %0d answered %s at res_level %0d, expected %s at res_level %0d",
                         what, query_cycle, pair_text(result_log[i].bound), result_log[i].answer_level,
                         pair_text(expected), level));
        else
          progress($sformatf("%s: query of cycle %0d answered %s", what, query_cycle, pair_text(expected)));
        return;
      end
    fail($sformatf("%s: no query was accepted in cycle %0d", what, query_cycle));
  endfunction

  // Visibility figures of the run
  function automatic void report_figures();
    if (checked_free > 0) begin
      $display("FIGURE visible_cycles %0d", stale_free);
      if (stale_free > VISIBLE_LIMIT)
        fail($sformatf("visible_cycles %0d without contention, above %0d", stale_free, VISIBLE_LIMIT));
    end
    if (checked_contended > 0) begin
      $display("FIGURE visible_cycles_contended %0d", stale_contended);
      if (stale_contended > CONTENDED_LIMIT)
        fail($sformatf("visible_cycles_contended %0d, above %0d", stale_contended, CONTENDED_LIMIT));
    end
  endfunction

  // Packets of the tests
  function automatic bit [511:0] random_quads(int center, int spread);
    bit [511:0] quads;
    int minimum;
    int maximum;
    for (int q = 0; q < QUADS; q++) begin
      minimum = center - rng.below(spread + 1);
      maximum = center + rng.below(spread + 1);
      if (minimum < 0)
        minimum = 0;
      if (maximum > 65535)
        maximum = 65535;
      quads[32*q +: 32] = make_pair(16'(minimum), 16'(maximum));
    end
    return quads;
  endfunction

  function automatic bit [15:0] random_mask();
    int draw;
    draw = rng.below(100);
    if (draw < 20)
      return 16'hFFFF;
    if (draw < 25)
      return 16'h0000;
    if (draw < 45)
      return 16'(1 << rng.below(16));
    return 16'(rng.next());
  endfunction

  // Draw each value in its own statement, since simulators order arguments differently
  function automatic bit [543:0] random_tile(int tile);
    int center;
    int spread;
    bit [15:0] mask;
    bit [511:0] quads;
    bit [3:0] reserved;
    center = 32'h3000 + rng.below(32'hA000);
    spread = rng.below(32'h0C00);
    mask = random_mask();
    quads = random_quads(center, spread);
    reserved = 4'(rng.next());
    return tile_packet(tile, mask, quads, reserved);
  endfunction

  function automatic bit [543:0] filler();
    bit [543:0] value;
    for (int k = 0; k < 17; k++)
      value[32*k +: 32] = rng.next();
    return value;
  endfunction

  function automatic bit [543:0] make_clear(bit [31:0] pair);
    bit [543:0] value;
    value = filler();
    return clear_packet(pair, value[511:0]);
  endfunction

  function automatic int random_tile_in_slice(int slice);
    int tile;
    do
      tile = rng.below(TILES);
    while (slice_of_tile(tile) != slice);
    return tile;
  endfunction

  function automatic int random_tile_in_block_slice(int block, int slice);
    int tile;
    int row;
    do begin
      row = (block / 4) * 4 + rng.below(4);
      tile = row * 32 + (block % 4) * 8 + rng.below(8);
    end while (slice_of_tile(tile) != slice);
    return tile;
  endfunction

  // Send a CLEAR and wait for the ports to reopen
  task automatic clear_to(bit [31:0] pair);
    wait_idle(200);
    push(0, make_clear(pair));
    wait_idle(CLEAR_OPEN_LIMIT);
    wait_ready(CLEAR_OPEN_LIMIT);
  endtask

  // Both packets accepted in one cycle
  task automatic send_together(bit [543:0] packet0, bit [543:0] packet1);
    wait_idle(200);
    wait_ready(CLEAR_OPEN_LIMIT);
    push(0, packet0);
    push(1, packet1);
    next_cycle();
    if (!accepted[0] || !accepted[1])
      fail("two packets presented to ready ports were not both accepted");
  endtask

  // Query every tile, every block and the bin
  task automatic sweep();
    query_entry query;
    query_mode_t previous;
    previous = query_mode;
    query_list.delete();
    for (int t = 0; t < TILES; t++) begin
      query.cycle = 0;
      query.level = 0;
      query.index = t;
      query_list.push_back(query);
    end
    for (int b = 0; b < BLOCKS; b++) begin
      query.level = 1;
      query.index = b;
      query_list.push_back(query);
    end
    query.level = 2;
    query.index = 0;
    query_list.push_back(query);
    query_mode = QUERY_LIST;
    progress("query sweep of every tile, block and the bin");
    while (query_list.size() > 0)
      next_cycle();
    run(6);
    query_mode = previous;
  endtask

  // Row-major pass
  task automatic push_row_major(int passes);
    for (int pass = 0; pass < passes; pass++)
      for (int tile = 0; tile < TILES; tile++)
        push(tile % 2, random_tile(tile));
  endtask

  // 2x2 order pass
  task automatic push_two_by_two(int passes);
    for (int pass = 0; pass < passes; pass++)
      for (int y = 0; y < 32; y += 2)
        for (int x = 0; x < 32; x += 2) begin
          push(0, random_tile(tile_of(y, x)));
          push(1, random_tile(tile_of(y, x + 1)));
          push(0, random_tile(tile_of(y + 1, x)));
          push(1, random_tile(tile_of(y + 1, x + 1)));
        end
  endtask

  // Steady-state rate of a stream
  function automatic int tiles_per_kcycle(int first, int last);
    int from;
    int to;
    int count;
    from = first + 64;
    to = last - 64;
    count = 0;
    if (to <= from)
      return 0;
    for (int c = from; c < to; c++)
      if (tiles_at.exists(c))
        count += tiles_at[c];
    return (count * 1000) / (to - from);
  endfunction

  task automatic stream(string name, output int rate);
    int first;
    int last;
    first = -1;
    last = -1;
    while (!ports_idle()) begin
      next_cycle();
      if (accepted[0] || accepted[1]) begin
        if (first < 0)
          first = cycle - 1;
        last = cycle - 1;
      end
      if ((cycle % 1000) == 0)
        progress($sformatf("%s: %0d tiles accepted, %0d results checked", name, tiles_accepted, results_checked));
    end
    rate = tiles_per_kcycle(first, last);
    progress($sformatf("%s: stream from cycle %0d to %0d, %0d tiles per 1000 cycles", name, first, last, rate));
  endtask

  // Run 1: sustained row-major workload
  task automatic test_workload();
    int rate;

    // Row-major split is one of the two orders, so W is 12
    window = VISIBLE_LIMIT;
    bring_up(10);
    clear_to(make_pair(16'h7800, 16'h8800));
    query_mode = QUERY_RANDOM;
    push_row_major(7);
    progress("row-major stream of 7 passes over the bin");
    stream("workload", rate);
    run(20);
    $display("FIGURE tiles_per_kcycle %0d", rate);
  endtask

  // Run 2: 2x2-order stream
  task automatic test_order2x2();
    int rate;

    // 2x2 order is one of the two orders, so W is 12
    window = VISIBLE_LIMIT;
    bring_up(10);
    clear_to(make_pair(16'h7800, 16'h8800));
    query_mode = QUERY_RANDOM;
    push_two_by_two(3);
    progress("2x2-order stream of 3 passes over the bin");
    stream("order2x2", rate);
    run(20);
    $display("FIGURE tiles_per_kcycle_2x2 %0d", rate);
    if (rate < 2000)
      fail($sformatf("2x2-order stream reached %0d tiles per 1000 cycles, below 2000", rate));
  endtask

  // First query cycle from which every answer contains the new value
  function automatic int visible_after(int accept, int level, int entry, int last);
    int first;
    bit [31:0] value;
    value = model.value_at(accept, level, entry);
    first = -1;
    foreach (result_log[i])
      if ((result_log[i].cycle >= accept) && (result_log[i].cycle <= last)) begin
        if (contains(result_log[i].bound, value) && (result_log[i].answer_level == level)) begin
          if (first < 0)
            first = result_log[i].cycle;
        end else
          first = -1;
      end
    return (first < 0) ? -1 : first - accept;
  endfunction

  // First query cycle from which every answer equals the CLEAR pair
  function automatic int cleared_after(int accept, bit [31:0] pair, int last);
    int first;
    first = -1;
    foreach (result_log[i])
      if ((result_log[i].cycle >= accept) && (result_log[i].cycle <= last)) begin
        if (result_log[i].bound == pair) begin
          if (first < 0)
            first = result_log[i].cycle;
        end else
          first = -1;
      end
    return (first < 0) ? -1 : first - accept;
  endfunction

  // One tile that widens its tile, block and bin
  function automatic bit [543:0] widening_tile(int tile, int step);
    bit [511:0] quads;
    bit [31:0] bin;
    int quad;
    bin = model.bin_bound;
    quad = rng.below(16);
    quads = '0;
    quads[32*quad +: 32] = make_pair(low(bin) - 16'(step), high(bin) + 16'(step));
    return tile_packet(tile, 16'(1 << quad), quads, 4'h0);
  endfunction

  task automatic wait_accept(int port, output int accept);
    int start;
    start = cycle;
    accept = -1;
    while (accept < 0) begin
      next_cycle();
      if (accepted[port])
        accept = cycle - 1;
      else if (cycle > start + CLEAR_OPEN_LIMIT) begin
        fail($sformatf("packet on fp%0d not accepted in %0d cycles", port, CLEAR_OPEN_LIMIT));
        return;
      end
    end
  endtask

  function automatic void note_latency(string what, int latency, int limit, ref int worst);
    progress($sformatf("%s visible after %0d cycles", what, latency));
    if ((latency < 0) || (latency > limit))
      fail($sformatf("%s not visible within %0d cycles (%0d)", what, limit, latency));
    if (latency > worst)
      worst = latency;
  endfunction

  // Run 3: accept-to-visible latency
  task automatic test_latency();
    int accept;
    int latency;
    int worst;
    int tile;
    int entry;
    int clear_accept;
    int row;
    int column;
    bit [31:0] pair;
    worst = 0;

    // Single tiles into idle slices, and row-major tiles ahead of a CLEAR, so W is 12
    window = VISIBLE_LIMIT;
    bring_up(10);
    clear_to(make_pair(16'h8000, 16'h8000));
    logging = 1'b1;

    // Single tiles into an idle block
    for (int level = 0; level < 3; level++)
      for (int slice = 0; slice < 4; slice++) begin
        tile = random_tile_in_slice(slice);
        entry = (level == 0) ? tile : (level == 1) ? block_of_tile(tile) : 0;
        query_mode = QUERY_TARGET;
        target_level = level;
        target_index = (level == 0) ? tile : entry;
        run(16);
        result_log.delete();
        push(slice % 2, widening_tile(tile, 32'h0100));
        wait_accept(slice % 2, accept);
        run(24);
        latency = visible_after(accept, level, entry, accept + 20);
        note_latency($sformatf("%s of tile %0d (slice %0d) in an idle block,", level_name(level), tile, slice),
                     latency, (level == 0) ? IDLE_TILE_LIMIT : IDLE_BLOCK_LIMIT, worst);
      end

    // CLEAR behind in-flight tiles, then a tile as the ports reopen
    // The tiles ahead of the CLEAR are part of a row-major pass, so none
    // waits behind another of its slice and the 12-cycle window holds.
    for (int level = 0; level < 3; level++) begin
      row = rng.below(32);
      column = 8 * rng.below(4);
      tile = tile_of(row, column + 6);
      entry = (level == 0) ? tile : (level == 1) ? block_of_tile(tile) : 0;
      query_mode = QUERY_TARGET;
      target_level = level;
      target_index = (level == 0) ? tile : entry;
      run(8);
      result_log.delete();
      for (int k = 0; k < 3; k++) begin
        push(0, random_tile(tile_of(row, column + 2 * k)));
        push(1, random_tile(tile_of(row, column + 2 * k + 1)));
      end
      push(0, widening_tile(tile, 32'h0200));
      pair = make_pair(16'h6000 + 16'(level * 16'h0100), 16'h6000 + 16'(level * 16'h0100));
      push(0, make_clear(pair));
      clear_accept = -1;
      while (clear_accept < 0) begin
        next_cycle();
        if (accepted_clear[0])
          clear_accept = cycle - 1;
      end
      push(1, widening_tile(tile, 32'h0300));
      wait_accept(1, accept);
      run(24);
      latency = cleared_after(clear_accept, pair, accept);
      note_latency($sformatf("CLEAR in the %s level,", level_name(level)), latency, VISIBLE_LIMIT, worst);
      progress($sformatf("ports reopened %0d cycles after the CLEAR", accept - clear_accept));
      latency = visible_after(accept, level, entry, accept + 20);
      note_latency($sformatf("%s of tile %0d right after the CLEAR,", level_name(level), tile), latency, VISIBLE_LIMIT, worst);
    end

    logging = 1'b0;
    query_mode = QUERY_OFF;
    run(8);
    if (worst > stale_free)
      stale_free = worst;
    $display("FIGURE clear_closed_cycles %0d", clear_closed_worst);
  endtask

  // Tiles that widen the minimum or the maximum of one quad
  function automatic bit [543:0] stepping_tile(int tile, bit lower, ref int minimum, ref int maximum);
    bit [511:0] quads;
    bit [15:0] mask;
    int quad;
    int extra;
    quad = rng.below(16);
    if (lower)
      minimum -= rng.between(1, 32'h0100);
    else
      maximum += rng.between(1, 32'h0100);
    quads = '0;
    mask = 16'(1 << quad);
    for (int q = 0; q < QUADS; q++)
      quads[32*q +: 32] = make_pair(16'(minimum + 1), 16'(maximum - 1));
    quads[32*quad +: 32] = lower ? make_pair(16'(minimum), 16'(maximum - 1)) : make_pair(16'(minimum + 1), 16'(maximum));
    extra = rng.below(3);
    for (int k = 0; k < extra; k++)
      mask[rng.below(16)] = 1'b1;
    return tile_packet(tile, mask, quads, 4'(rng.next()));
  endfunction

  // Run 4: same-address tiles
  task automatic test_sameaddr();
    int tile;
    int other;
    int minimum;
    int maximum;
    int other_minimum;
    int other_maximum;
    int length;

    // Tiles of one slice back to back wait behind each other, so W is 24
    window = CONTENDED_WINDOW;
    bring_up(10);
    for (int round = 0; round < 24; round++) begin
      clear_to(make_pair(16'h8000, 16'h8000));
      minimum = 32'h8000;
      maximum = 32'h8000;
      other_minimum = 32'h8000;
      other_maximum = 32'h8000;
      tile = rng.below(TILES);
      other = tile;
      while (other == tile)
        other = random_tile_in_slice(slice_of_tile(tile));
      target_index = tile;
      query_mode = QUERY_ROTATE;
      length = rng.between(2, 6);
      case (round % 4)
        0: begin
          progress($sformatf("%0d back-to-back tiles on tile %0d through fp%0d", length, tile, round % 2));
          for (int k = 0; k < length; k++)
            push(round % 2, stepping_tile(tile, k % 2 == length % 2, minimum, maximum));
        end
        1: begin
          progress($sformatf("%0d tiles on tile %0d alternating between the ports", length, tile));
          for (int k = 0; k < length; k++) begin
            push(k % 2, stepping_tile(tile, k % 2 == length % 2, minimum, maximum));
            next_cycle();
          end
        end
        2: begin
          progress($sformatf("tile %0d on both ports in one cycle, %0d times", tile, length));
          for (int k = 0; k < length; k++) begin
            push(0, stepping_tile(tile, 1'b1, minimum, maximum));
            push(1, stepping_tile(tile, 1'b0, minimum, maximum));
          end
        end
        default: begin
          progress($sformatf("tiles %0d and %0d of slice %0d on both ports in one cycle", tile, other, slice_of_tile(tile)));
          for (int k = 0; k < length; k++) begin
            push(0, stepping_tile(tile, k % 2 == 0, minimum, maximum));
            push(1, stepping_tile(other, k % 2 == 1, other_minimum, other_maximum));
          end
        end
      endcase
      wait_idle(100);
      run(16);
      if ((round % 4) == 3) begin
        target_index = other;
        run(16);
      end
    end

    // Fresh tiles between tiles to one address
    // Each fresh tile held wide data before the CLEAR, so a tile that loses its cleared flag shows that data.
    // The leading tiles move the slice's queue entries by one for each pass.
    for (int slice = 0; slice < 4; slice++)
      for (int pass = 0; pass < 4; pass++)
        fresh_between(slice, pass);
    query_mode = QUERY_OFF;
    run(6);
  endtask

  task automatic fresh_between(int slice, int leading);
    int tile;
    int fresh [8];
    query_entry query;

    // Pick one tile and eight fresh tiles of the slice
    tile = random_tile_in_slice(slice);
    foreach (fresh[j]) begin
      bit taken;
      do begin
        fresh[j] = random_tile_in_slice(slice);
        taken = (fresh[j] == tile);
        for (int i = 0; i < j; i++)
          if (fresh[i] == fresh[j])
            taken = 1'b1;
      end while (taken);
    end
    progress($sformatf("slice %0d: eight fresh tiles after CLEAR, each behind four or five tiles on tile %0d, %0d leading", slice, tile, leading));

    // Widen every tile of the pattern
    query_mode = QUERY_OFF;
    push(0, tile_packet(tile, 16'hFFFF, {16{make_pair(16'h1000, 16'hF000)}}, 4'h0));
    foreach (fresh[j])
      push(j % 2, tile_packet(fresh[j], 16'hFFFF, {16{make_pair(16'h1000, 16'hF000)}}, 4'h0));
    wait_idle(200);
    clear_to(make_pair(16'h8000, 16'h8000));

    // Send the leading tiles, then pause
    for (int k = 0; k < leading; k++)
      push(0, random_tile(tile));
    wait_idle(100);
    run(12);

    // Stream tiles into the slice on fp0
    foreach (fresh[j]) begin
      for (int k = 0; k < 4 + j % 2; k++)
        push(0, random_tile(tile));
      push(0, random_tile(fresh[j]));
    end
    wait_idle(400);
    run(CONTENDED_WINDOW);

    // Query every fresh tile and the shared one
    query_list.delete();
    query.cycle = 0;
    query.level = 0;
    foreach (fresh[j]) begin
      query.index = fresh[j];
      query_list.push_back(query);
    end
    query.index = tile;
    query_list.push_back(query);
    query_mode = QUERY_LIST;
    while (query_list.size() > 0)
      next_cycle();
    run(6);
  endtask

  // Tile whose lowest two minima and highest two maxima differ by one
  function automatic bit [543:0] near_tile(int tile, int lowest, int next, int parity);
    bit [511:0] quads;
    bit [15:0] minimum;
    bit [15:0] maximum;
    minimum = 16'h4000 + 16'(parity);
    maximum = 16'hC000 + 16'(parity);
    for (int q = 0; q < QUADS; q++)
      quads[32*q +: 32] = make_pair(minimum + 16'd2, maximum - 16'd2);
    quads[32*lowest +: 32] = make_pair(minimum, maximum - 16'd1);
    quads[32*next +: 32] = make_pair(minimum + 16'd1, maximum);
    return tile_packet(tile, 16'hFFFF, quads, 4'h0);
  endfunction

  // Run 5: CLEAR ordering
  task automatic test_clear();
    int tile;
    int accept;
    bit [511:0] quads;
    bit [543:0] packet;

    // Random tiles around the CLEARs share slices and wait, so W is 24
    window = CONTENDED_WINDOW;
    bring_up(10);
    query_mode = QUERY_ROTATE;

    // CLEAR and a tile in one cycle
    // Right after a CLEAR the links still wait for its credits. A pause of 16 cycles lets them go idle first.
    for (int pause = 0; pause < 2; pause++)
      for (int port = 0; port < 2; port++) begin
        clear_to(make_pair(16'h7000, 16'h7000));
        run(16 * pause);
        tile = rng.below(TILES);
        target_index = tile;
        progress($sformatf("CLEAR on fp%0d and tile %0d on fp%0d in one cycle, links %s", port, tile, 1 - port,
                           pause ? "idle" : "busy"));
        packet = tile_packet(tile, 16'hFFFF, {16{make_pair(16'h0100, 16'hFE00)}}, 4'h0);
        if (port == 0)
          send_together(make_clear(make_pair(16'h7100, 16'h7200)), packet);
        else
          send_together(packet, make_clear(make_pair(16'h7100, 16'h7200)));
        run(20);
      end

    // Tiles just before, and waiting just after, a CLEAR
    for (int round = 0; round < 4; round++) begin
      tile = rng.below(TILES);
      target_index = tile;
      progress("tiles on both ports before a CLEAR and waiting behind it");
      wait_idle(100);
      wait_ready(CLEAR_OPEN_LIMIT);
      push(0, random_tile(tile));
      push(1, random_tile(rng.below(TILES)));
      next_cycle();
      push(round % 2, make_clear(make_pair(16'h6000 + 16'(round), 16'h9000 - 16'(round))));
      push(1 - round % 2, random_tile(tile));
      next_cycle();
      push(0, random_tile(tile));
      push(1, random_tile(word_partner(tile)));
      wait_idle(CLEAR_OPEN_LIMIT);
      run(16);
      progress($sformatf("ports closed for %0d cycles after the CLEAR", clear_closed_cycles));
    end

    // Two CLEARs in one cycle
    for (int round = 0; round < 2; round++) begin
      clear_to(make_pair(16'h7000, 16'h7000));
      target_index = rng.below(TILES);
      progress("two CLEARs in one cycle; only the pair of fp1 may be seen");
      packet = make_clear(make_pair(16'h1000, 16'h1000));
      send_together(packet, make_clear(make_pair(16'h7800, 16'h7800)));
      run(20);
    end

    // CLEARs in adjacent cycles
    for (int round = 0; round < 2; round++) begin
      clear_to(make_pair(16'h7000, 16'h7000));
      tile = rng.below(TILES);
      target_index = tile;
      progress("CLEARs in adjacent cycles on one port and on both ports");
      push(round, make_clear(make_pair(16'h7400, 16'h7400)));
      push(round, make_clear(make_pair(16'h7500, 16'h7600)));
      next_cycle();
      push(1 - round, make_clear(make_pair(16'h0400, 16'hF000)));
      push(1 - round, random_tile(tile));
      wait_idle(3 * CLEAR_OPEN_LIMIT);
      run(20);
    end

    // Forward from a flagged tile
    // All three tiles go to slice 0 and leave the link in adjacent slots, so the
    // second (0,0) is read right behind the first, which still has its flag set.
    clear_to(make_pair(16'h4000, 16'h5000));
    progress("after a CLEAR, tiles (0,4), (0,0) and (0,0) back to back on fp0");
    query_mode = QUERY_TARGET;
    target_level = 0;
    target_index = tile_of(0, 0);
    logging = 1'b1;
    result_log.delete();
    push(0, random_tile(tile_of(0, 4)));
    quads = '0;
    quads[31:0] = make_pair(16'h1000, 16'h6000);
    push(0, tile_packet(tile_of(0, 0), 16'h0001, quads, 4'h0));
    quads = '0;
    quads[63:32] = make_pair(16'h3000, 16'h4800);
    push(0, tile_packet(tile_of(0, 0), 16'h0002, quads, 4'h0));
    for (int k = 0; k < 3; k++) begin
      wait_accept(0, accept);
      progress($sformatf("tile %0d of the three accepted in cycle %0d", k + 1, accept));
    end
    run(20);
    expect_answer(accept + 12, 0, make_pair(16'h1000, 16'h6000), "tile (0,0) 12 cycles after the last tile");
    logging = 1'b0;
    query_mode = QUERY_ROTATE;

    // Empty CLEAR pair
    progress("CLEAR to an empty pair, then tiles");
    clear_to(make_pair(16'hFFFF, 16'h0000));
    query_mode = QUERY_RANDOM;
    for (int k = 0; k < 64; k++)
      push(k % 2, random_tile(rng.below(TILES)));
    wait_idle(200);
    run(16);

    // Reserved kinds
    progress("reserved kinds on both ports, among tiles and beside a CLEAR");
    clear_to(make_pair(16'h7000, 16'h7100));
    for (int k = 0; k < 48; k++) begin
      packet = filler();
      packet = reserved_packet(2'(2 + rng.below(2)), packet);
      packet[527:512] = 16'hFFFF;
      packet[511:0] = {16{make_pair(16'h0001, 16'hFFFE)}};
      push(rng.below(2), packet);
      if (rng.chance(30)) begin
        packet = random_tile(rng.below(TILES));
        push(rng.below(2), packet);
      end
    end
    wait_idle(400);
    packet = reserved_packet(2'd3, filler());
    send_together(packet, make_clear(make_pair(16'h7200, 16'h7300)));
    packet = make_clear(make_pair(16'h7400, 16'h7500));
    send_together(packet, reserved_packet(2'd2, filler()));
    wait_ready(CLEAR_OPEN_LIMIT);
    run(16);

    // Quad extremes one apart
    // Every ordered pair of quads holds the two lowest minima and the two highest maxima, at both parities.
    progress("tiles whose two lowest minima and two highest maxima differ by one, for every pair of quads");
    clear_to(make_pair(16'h8000, 16'h8000));
    // One flat loop, since the simulator unrolls short nested loops around the wide packet
    tile = 0;
    for (int pair = 0; pair < 2 * QUADS * QUADS; pair++)
      if ((pair / QUADS) % QUADS != pair % QUADS) begin
        push(tile % 2, near_tile(tile, (pair / QUADS) % QUADS, pair % QUADS, pair / (QUADS * QUADS)));
        tile++;
      end
    wait_idle(800);
    run(16);
    sweep();
    query_mode = QUERY_OFF;
    run(6);
    $display("FIGURE clear_closed_cycles %0d", clear_closed_worst);
  endtask

  // Run 6: queries after reset and on both tiles of a level-1 word
  task automatic test_query();
    int tile;
    int partner;

    // No tiles yet, so W is 12
    window = VISIBLE_LIMIT;
    query_mode = QUERY_RANDOM;
    progress("queries held through reset; every level, from the first ready cycle");
    bring_up(10);
    run(20);
    clear_to(make_pair(16'h8000, 16'h8000));

    // Both tiles of a word around its write
    for (int round = 0; round < 16; round++) begin
      // Both tiles of a word in one cycle share a slice, so W is 24; a single tile has 12
      use_window((round % 4 == 3) ? CONTENDED_WINDOW : VISIBLE_LIMIT);
      tile = rng.below(TILES);
      partner = word_partner(tile);
      progress($sformatf("tile %0d written, tiles %0d and %0d queried in turn", (round % 4 < 2) ? tile : partner, tile, partner));
      query_mode = QUERY_LIST;
      query_list.delete();
      for (int k = 0; k < 24; k++) begin
        query_entry query;
        query.cycle = 0;
        query.level = 0;
        query.index = ((k + round) % 2 == 0) ? tile : partner;
        query_list.push_back(query);
      end
      if (round % 4 < 2)
        push(round % 2, random_tile(tile));
      else if (round % 4 == 2)
        push(0, random_tile(partner));
      else begin
        push(0, random_tile(tile));
        push(1, random_tile(partner));
      end
      while (query_list.size() > 0)
        next_cycle();
      run(4);
    end

    // Every level with random index bits
    // Random tiles share slices and wait, so W is 24
    window = CONTENDED_WINDOW;
    query_mode = QUERY_RANDOM;
    query_gap = 30;
    progress("random tiles with queries of every level, with gaps");
    for (int k = 0; k < 300; k++)
      push(k % 2, random_tile(rng.below(TILES)));
    port_gap = 20;
    wait_idle(1000);
    port_gap = 0;
    query_gap = 0;
    run(16);
    query_mode = QUERY_OFF;
    run(6);
    progress($sformatf("%0d tile queries answered from level 2", block_answers));
  endtask

  // Run 7: in-phase streams on slices of one update port
  task automatic test_inphase();
    int block;
    int slices [4][2];
    slices[0] = '{0, 1};
    slices[1] = '{2, 3};
    slices[2] = '{0, 2};
    slices[3] = '{1, 3};

    // Streams that feed two slices queue up in them, so W is 24
    window = CONTENDED_WINDOW;
    bring_up(10);
    query_mode = QUERY_RANDOM;
    for (int phase = 0; phase < 4; phase++)
      for (int chunk = 0; chunk < 3; chunk++) begin
        clear_to(make_pair(16'h7C00, 16'h8400));
        progress($sformatf("in-phase tiles on slices %0d and %0d, chunk %0d", slices[phase][0], slices[phase][1], chunk));
        for (int k = 0; k < 64; k++) begin
          if (phase < 2) begin
            push(0, random_tile(random_tile_in_slice(slices[phase][0])));
            push(1, random_tile(random_tile_in_slice(slices[phase][1])));
          end else begin
            block = rng.below(BLOCKS);
            push(0, random_tile(random_tile_in_block_slice(block, slices[phase][0])));
            push(1, random_tile(random_tile_in_block_slice(block, slices[phase][1])));
          end
        end
        wait_idle(600);
        run(16);
      end
    sweep();
    query_mode = QUERY_OFF;
    run(6);
  endtask

  // Power-down and power-up while the stream waits
  task automatic power_cycle(int off_cycles);
    pwr_req = 1'b1;
    wait_acknowledge(1'b1, DRAIN_LIMIT + 8);
    run(off_cycles);
    pwr_req = 1'b0;
    wait_acknowledge(1'b0, REFILL_CYCLES + 8);
    run(2);
  endtask

  // Run 8: power sequence in mid-traffic
  task automatic test_power();
    int start;
    int tile;
    int accept;
    int acknowledge;
    bit [511:0] quads;

    // Every stream is a row-major split and the single tiles go into idle slices, so W is 12
    window = VISIBLE_LIMIT;
    bring_up(10);
    clear_to(make_pair(16'h7800, 16'h8800));

    // Power-down right behind a tile
    tile = rng.below(TILES);
    progress($sformatf("tile %0d on fp0 with pwr_req sampled high in the same cycle", tile));
    query_mode = QUERY_TARGET;
    target_level = 0;
    target_index = tile;
    logging = 1'b1;
    result_log.delete();
    run(4);
    quads = '0;
    quads[32*3 +: 32] = make_pair(16'h6000, 16'h8000);
    start = cycle;
    push(0, tile_packet(tile, 16'h0008, quads, 4'h0));
    pwr_req = 1'b1;
    wait_accept(0, accept);
    if (accept != start)
      fail($sformatf("tile presented in cycle %0d with pwr_req was accepted in cycle %0d", start, accept));
    wait_acknowledge(1'b1, DRAIN_LIMIT + 8);
    acknowledge = cycle;
    run(rng.between(4, 30));
    expect_answer(acknowledge - 1, 0, make_pair(16'h6000, 16'h8800), "tile in level 1 in the cycle before pwr_ack rose");
    pwr_req = 1'b0;
    wait_acknowledge(1'b0, REFILL_CYCLES + 8);

    // Second tile onto the refilled leaf
    quads = '0;
    quads[32*9 +: 32] = make_pair(16'h7900, 16'hA000);
    push(0, tile_packet(tile, 16'h0200, quads, 4'h0));
    wait_accept(0, accept);
    run(16);
    expect_answer(accept + 12, 0, make_pair(16'h6000, 16'hA000), "second tile 12 cycles after the power-up");
    logging = 1'b0;
    run(4);

    // Power-down right behind a CLEAR and an erased tile
    // The links are idle first, and the erased tile must never show behind the CLEAR.
    for (int port = 0; port < 2; port++) begin
      tile = rng.below(TILES);
      progress($sformatf("CLEAR on fp%0d and tile %0d on fp%0d with pwr_req sampled high in the same cycle", port, tile, 1 - port));
      target_index = tile;
      wait_idle(200);
      wait_ready(CLEAR_OPEN_LIMIT);
      run(16);
      push(port, make_clear(make_pair(16'h7400, 16'h8C00)));
      push(1 - port, tile_packet(tile, 16'hFFFF, {16{make_pair(16'h0100, 16'hFE00)}}, 4'h0));
      pwr_req = 1'b1;
      next_cycle();
      if (!accepted[0] || !accepted[1])
        fail("CLEAR and tile presented with pwr_req to ready ports were not both accepted");
      wait_acknowledge(1'b1, DRAIN_LIMIT + 8);
      run(rng.between(4, 30));
      pwr_req = 1'b0;
      wait_acknowledge(1'b0, REFILL_CYCLES + 8);
    end

    // Streams around power-downs
    query_mode = QUERY_RANDOM;
    push_row_major(2);
    progress("two passes; power-down in the middle of the second");
    run(800);
    power_cycle(rng.between(20, 60));

    // Every tile merged after the refill
    push_row_major(1);
    progress("one pass over every tile after the power-up");
    wait_idle(3000);
    run(16);

    // Request withdrawn before the acknowledge
    progress("pwr_req withdrawn before pwr_ack rises");
    push_row_major(1);
    run(100);
    pwr_req = 1'b1;
    run(2);
    pwr_req = 1'b0;
    wait_acknowledge(1'b1, DRAIN_LIMIT + 8);
    wait_acknowledge(1'b0, REFILL_CYCLES + 8);

    // Request raised again during the refill
    progress("pwr_req raised again during the refill");
    run(100);
    pwr_req = 1'b1;
    wait_acknowledge(1'b1, DRAIN_LIMIT + 8);
    run(5);
    pwr_req = 1'b0;
    start = cycle;
    run(120);
    pwr_req = 1'b1;
    wait_acknowledge(1'b0, REFILL_CYCLES + 8);
    wait_acknowledge(1'b1, DRAIN_LIMIT + 8);
    run(10);
    pwr_req = 1'b0;
    wait_acknowledge(1'b0, REFILL_CYCLES + 8);
    wait_idle(3000);
    run(16);
    sweep();
    query_mode = QUERY_OFF;
    run(6);
    progress($sformatf("%0d power-downs, %0d power-ups, %0d tile queries answered from level 2",
                       power_downs, power_ups, block_answers));
  endtask

  // Kind of the next packet that a port presents, or -1
  function automatic int next_kind(int port);
    bit [543:0] packet;
    if (presented[port])
      packet = presented_packet[port];
    else if (queue_size(port) > 0)
      packet = (port == 0) ? port_queue0[0] : port_queue1[0];
    else
      return -1;
    return int'(packet[543:542]);
  endfunction

  // Raise pwr_req in the cycle that accepts the next packet of a kind on one port
  // The footprint ready comes from registers, so the test knows before the cycle starts that the packet will go.
  task automatic request_with(int port, bit [1:0] kind);
    int start;
    start = cycle;
    while (!((next_kind(port) == int'(kind)) && (ready_of(port) === 1'b1))) begin
      if (cycle > start + CLEAR_OPEN_LIMIT) begin
        fail($sformatf("fp%0d did not take its packet of kind %0d within %0d cycles", port, kind, CLEAR_OPEN_LIMIT));
        return;
      end
      next_cycle();
    end
    pwr_req = 1'b1;
    next_cycle();
    if (!accepted[port] || (request_high != cycle - 1))
      fail($sformatf("packet on fp%0d not accepted in the cycle in which pwr_req was sampled high", port));
  endtask

  // Drain of one case, read at the ports as d = (first cycle with pwr_ack high) - 4
  int drain_worst = -1;

  task automatic drain_to_off(string name, output int drain, output int acknowledge);
    wait_acknowledge(1'b1, DRAIN_LIMIT + 8);
    acknowledge = cycle;
    drain = acknowledge - request_high - 4;
    $display("drain: %s: d = r+%0d, pwr_ack at r+%0d", name, drain, drain + 4);
    if (drain > DRAIN_LIMIT)
      fail($sformatf("%s: pwr_ack rose at r+%0d, later than r+%0d", name, drain + 4, DRAIN_LIMIT + 4));
    if (drain > drain_worst)
      drain_worst = drain;
  endtask

  // Withdraw the tiles not yet presented, then power up
  task automatic power_up_again();
    port_queue0.delete();
    port_queue1.delete();
    run(rng.between(4, 20));
    pwr_req = 1'b0;
    wait_acknowledge(1'b0, REFILL_CYCLES + 8);
    wait_idle(200);
    run(CONTENDED_WINDOW);
  endtask

  // Drains that the specification gives exactly
  function automatic void expect_drain(string name, int drain, int expected);
    if (drain != expected)
      fail($sformatf("%s: d = r+%0d, the specification gives r+%0d", name, drain, expected));
  endfunction

  function automatic void push_slice_stream(int port, int slice, int count);
    for (int k = 0; k < count; k++)
      push(port, random_tile(random_tile_in_slice(slice)));
  endfunction

  // One tile that moves one edge of the bin outwards
  function automatic bit [543:0] edge_tile(int tile, bit lower, int step);
    bit [511:0] quads;
    bit [31:0] bin;
    int quad;
    bin = model.bin_bound;
    quad = rng.below(16);
    quads = '0;
    if (lower)
      quads[32*quad +: 32] = make_pair(low(bin) - 16'(step), low(bin));
    else
      quads[32*quad +: 32] = make_pair(high(bin), high(bin) + 16'(step));
    return tile_packet(tile, 16'(1 << quad), quads, 4'h0);
  endfunction

  // Bin answer of the query accepted in one cycle, from the log
  function automatic bit logged_bin(int query_cycle, output bit [31:0] bound);
    foreach (result_log[i])
      if ((result_log[i].cycle == query_cycle) && (result_log[i].level == 2) && (result_log[i].answer_level == 2)) begin
        bound = result_log[i].bound;
        return 1'b1;
      end
    bound = '0;
    return 1'b0;
  endfunction

  // Bin queries on both sides of the last update
  // A bin query reads the bin in the cycle after it is accepted, so the one accepted in d shows every update that
  // lands by the end of d. The case's last tiles move the bin, so the one accepted in d-1 must still differ.
  function automatic void expect_bin_landing(string name, int acknowledge, bit [31:0] final_bin);
    bit [31:0] at_end;
    bit [31:0] before_end;
    if (!logged_bin(acknowledge - 4, at_end) || !logged_bin(acknowledge - 5, before_end)) begin
      fail($sformatf("%s: no bin answer logged for the queries of d-1 and d", name));
      return;
    end
    progress($sformatf("%s: bin %s from the query of d-1, %s from d, %s after the drain", name, pair_text(before_end),
                       pair_text(at_end), pair_text(final_bin)));
    if (at_end != final_bin)
      fail($sformatf("%s: the bin query of d answered %s, so an update landed after d; every update lands by d (%s)",
                     name, pair_text(at_end), pair_text(final_bin)));
    if (before_end == final_bin)
      fail($sformatf("%s: the bin query of d-1 already answered %s, so the drain ended before d", name,
                     pair_text(final_bin)));
  endfunction

  // Bin queries on both sides of a CLEAR that ends the drain
  // The CLEAR holds in the top from d, so the bin query accepted in d-1 shows its pair and the one of d-2 does not.
  function automatic void expect_bin_cleared(string name, int acknowledge, bit [31:0] pair);
    bit [31:0] at_end;
    bit [31:0] before_end;
    if (!logged_bin(acknowledge - 5, at_end) || !logged_bin(acknowledge - 6, before_end)) begin
      fail($sformatf("%s: no bin answer logged for the queries of d-2 and d-1", name));
      return;
    end
    progress($sformatf("%s: bin %s from the query of d-2, %s from d-1", name, pair_text(before_end), pair_text(at_end)));
    if (at_end != pair)
      fail($sformatf("%s: the bin query of d-1 answered %s, so the CLEAR took effect after d", name, pair_text(at_end)));
    if (before_end == pair)
      fail($sformatf("%s: the bin query of d-2 already answered the CLEAR pair, so the drain ended before d", name));
  endfunction

  // Query the bin in every cycle and log the answers
  task automatic log_bin_queries();
    query_mode = QUERY_TARGET;
    target_level = 2;
    target_index = 0;
    logging = 1'b1;
    result_log.delete();
  endtask

  // Stream of tiles for one slice, each moving one edge of the bin further than the one before
  // The tiles of one port land in order, so whichever tile lands last still moves the bin.
  function automatic void push_edge_stream(int port, int slice, int count, bit lower);
    for (int k = 0; k < count; k++)
      push(port, edge_tile(random_tile_in_slice(slice), lower, 16 * (k + 1)));
  endfunction

  // Drain that a CLEAR ends, checked at the bin, then power up
  task automatic finish_clear_drain(string name, bit [31:0] pair, output int drain, output int acknowledge);
    drain_to_off(name, drain, acknowledge);
    expect_bin_cleared(name, acknowledge, pair);
    logging = 1'b0;
    query_mode = QUERY_RANDOM;
    power_up_again();
  endtask

  // Drain that a tile update ends, checked at the bin, then power up
  task automatic finish_tile_drain(string name, bit [31:0] final_bin, output int drain, output int acknowledge);
    drain_to_off(name, drain, acknowledge);
    expect_bin_landing(name, acknowledge, final_bin);
    logging = 1'b0;
    query_mode = QUERY_RANDOM;
    power_up_again();
  endtask

  // Query tiles, their blocks and the bin, and expect each answer at its own level and equal to the model
  task automatic expect_levels(int tiles [$], string what);
    query_entry query;
    query_mode_t previous;
    int level;
    previous = query_mode;

    // Let the results of earlier queries return first
    query_mode = QUERY_OFF;
    run(4);
    query_list.delete();
    result_log.delete();
    logging = 1'b1;
    query.cycle = 0;
    foreach (tiles[k]) begin
      query.level = 1;
      query.index = block_of_tile(tiles[k]);
      query_list.push_back(query);
      query.level = 0;
      query.index = tiles[k];
      query_list.push_back(query);
    end
    query.level = 2;
    query.index = 0;
    query_list.push_back(query);
    query_mode = QUERY_LIST;
    while (query_list.size() > 0)
      next_cycle();
    run(4);
    logging = 1'b0;
    query_mode = previous;

    if (result_log.size() != 2 * tiles.size() + 1)
      fail($sformatf("%s: %0d answers logged for %0d queries", what, result_log.size(), 2 * tiles.size() + 1));
    foreach (result_log[i]) begin
      level = result_log[i].level;
      if ((result_log[i].answer_level != level) || (result_log[i].bound != model.value_now(level, result_log[i].index)))
        fail($sformatf("%s: %s %0d answered %s at res_level %0d, the model has %s", what, level_name(level),
                       result_log[i].index, pair_text(result_log[i].bound), result_log[i].answer_level,
                       pair_text(model.value_now(level, result_log[i].index))));
    end
    progress($sformatf("%s: %0d answers read back", what, result_log.size()));
  endtask

  // Query tiles, their blocks and the bin, and expect the CLEAR pair from each
  task automatic expect_cleared(int tiles [2], bit [31:0] pair, string what);
    int listed [$];
    foreach (tiles[k])
      listed.push_back(tiles[k]);
    expect_levels(listed, what);
    foreach (tiles[k])
      if ((model.value_now(0, tiles[k]) != pair) || (model.value_now(1, block_of_tile(tiles[k])) != pair))
        fail($sformatf("%s: the model does not hold the CLEAR pair %s for tile %0d and its block", what,
                       pair_text(pair), tiles[k]));
    if (model.bin_bound != pair)
      fail($sformatf("%s: the model's bin %s is not the CLEAR pair %s", what, pair_text(model.bin_bound), pair_text(pair)));
  endtask

  // Run until the port queues are empty, and fail on a packet that waits too long at its port
  task automatic wait_taken(int limit, output int worst, output int taken);
    int waited [2];
    waited = '{0, 0};
    worst = 0;
    taken = 0;
    while (!ports_idle()) begin
      next_cycle();
      for (int p = 0; p < 2; p++) begin
        if (accepted[p]) begin
          taken++;
          waited[p] = 0;
        end else if (presented[p])
          waited[p]++;
        if (waited[p] > worst)
          worst = waited[p];
        if (waited[p] > limit) begin
          fail($sformatf("fp%0d presented a packet for %0d cycles without taking it", p, waited[p]));
          return;
        end
      end
    end
  endtask

  // Raise pwr_req in the cycle that accepts a packet on each port, both ports idle and ready before
  // A CLEAR's credits return some cycles after it is sent, so the links are given 16 cycles to settle first.
  task automatic request_both(bit [543:0] packet0, bit [543:0] packet1);
    wait_idle(200);
    run(16);
    wait_ready(CLEAR_OPEN_LIMIT);
    push(0, packet0);
    push(1, packet1);
    pwr_req = 1'b1;
    next_cycle();
    if (!accepted[0] || !accepted[1] || (request_high != cycle - 1))
      fail("two packets presented to ready ports with pwr_req were not both accepted in r");
  endtask

  // Drains of CLEARs, reserved packets and an idle request, and the deepest wait for one link
  task automatic drain_packet_cases();
    int drain;
    int acknowledge;
    int worst;
    int accept_tile;
    int accept_clear;
    int found;
    int tile;
    int accepts [$];
    int landed [$];
    int cleared_tiles [2];
    bit waiting;
    string name;
    bit [31:0] pair;
    bit [31:0] other_pair;
    bit [31:0] final_bin;

    // CLEARs on both ports in r
    // They take effect in one step with the pair of fp1, so the bin queries of d-2 and d-1 place it at d = r+2.
    name = "CLEARs on both ports";
    pair = make_pair(16'h7500, 16'h9500);
    other_pair = make_pair(16'h7580, 16'h9580);
    progress("CLEARs on fp0 and fp1 accepted together with pwr_req");
    log_bin_queries();
    request_both(make_clear(other_pair), make_clear(pair));
    finish_clear_drain(name, pair, drain, acknowledge);
    expect_drain(name, drain, 2);

    // CLEAR and a tile in one cycle, in either port order
    // The tile goes first and is erased, and the top drops it at its port, so the CLEAR alone sets d = r+2.
    for (int port = 0; port < 2; port++) begin
      name = $sformatf("CLEAR on fp%0d and a tile on fp%0d", port, 1 - port);
      pair = make_pair(16'h7600 + 16'(port), 16'h9600);
      cleared_tiles[0] = random_tile_in_slice(rng.below(4));
      cleared_tiles[1] = random_tile_in_slice(rng.below(4));
      progress($sformatf("%s (tile %0d) accepted together with pwr_req", name, cleared_tiles[0]));
      log_bin_queries();
      if (port == 0)
        request_both(make_clear(pair), widening_tile(cleared_tiles[0], 32'h0100));
      else
        request_both(widening_tile(cleared_tiles[0], 32'h0100), make_clear(pair));
      drain_to_off(name, drain, acknowledge);
      expect_bin_cleared(name, acknowledge, pair);
      expect_drain(name, drain, 2);
      expect_cleared(cleared_tiles, pair, $sformatf("%s, read with the slices off", name));
      logging = 1'b0;
      query_mode = QUERY_RANDOM;
      power_up_again();
    end

    // CLEAR behind a tile on its port, accepted 1, 2 and 3 cycles before r
    // The CLEAR takes effect once the tile's update is in the top, which the bin queries place at d.
    worst = -1;
    for (int ahead = 1; ahead < 4; ahead++) begin
      int port;
      port = ahead % 2;
      tile = random_tile_in_slice(rng.below(4));
      pair = make_pair(16'h7700 + 16'(ahead), 16'h9700);
      name = $sformatf("CLEAR behind a tile on fp%0d, accepted in r-%0d", port, ahead);
      progress($sformatf("tile %0d and a CLEAR on fp%0d, pwr_req %0d cycles after the CLEAR", tile, port, ahead));
      wait_idle(200);
      wait_ready(CLEAR_OPEN_LIMIT);
      log_bin_queries();
      push(port, widening_tile(tile, 32'h0100));
      push(port, make_clear(pair));
      wait_accept(port, accept_tile);
      wait_accept(port, accept_clear);
      while (cycle < accept_clear + ahead)
        next_cycle();
      pwr_req = 1'b1;
      next_cycle();
      if (request_high != accept_clear + ahead)
        fail($sformatf("%s: pwr_req sampled high at c+%0d after the CLEAR, the case needs c+%0d", name,
                       request_high - accept_clear, ahead));
      progress($sformatf("tile accepted in r-%0d, CLEAR in r-%0d", request_high - accept_tile, request_high - accept_clear));
      finish_clear_drain(name, pair, drain, acknowledge);
      worst = (drain > worst) ? drain : worst;
    end
    $display("drain: CLEAR behind a tile, accepted 1 to 3 cycles before r: worst d = r+%0d", worst);

    // Reserved packets alone in r, d = r+2
    for (int kind = 2; kind < 4; kind++) begin
      name = $sformatf("reserved packet of kind %0d alone on fp%0d", kind, kind % 2);
      progress($sformatf("%s accepted with pwr_req", name));
      wait_idle(200);
      run(16);
      push(kind % 2, reserved_packet(2'(kind), filler()));
      request_with(kind % 2, 2'(kind));
      drain_to_off(name, drain, acknowledge);
      expect_drain(name, drain, 2);
      power_up_again();
    end

    // Request with nothing accepted in r and the links idle, d = r+1
    name = "idle request, nothing accepted in r";
    progress($sformatf("%s", name));
    wait_idle(200);
    run(16);
    pwr_req = 1'b1;
    next_cycle();
    if (accepted[0] || accepted[1] || (request_high != cycle - 1))
      fail($sformatf("%s: a packet was accepted in r, or pwr_req was not sampled in r", name));
    drain_to_off(name, drain, acknowledge);
    expect_drain(name, drain, 1);
    power_up_again();

    // CLEAR on fp0 in r beside a one-slice stream on fp1, with a tile of the stream waiting in port register 1
    // fp1 presents a tile in r and is not ready, so its register holds a tile that cannot move on. Phases at which
    // fp1 is ready are let run out and skipped, until four phases with the waiting tile are drained.
    worst = -1;
    found = 0;
    for (int offset = 8; (offset < 24) && (found < 4); offset++) begin
      pair = make_pair(16'h7900 + 16'(offset), 16'h9900);
      wait_idle(200);
      run(16);
      log_bin_queries();
      push_slice_stream(1, 0, 16);
      run(offset);
      waiting = (presented[1] || (queue_size(1) > 0)) && (ready_of(1) !== 1'b1) && (ready_of(0) === 1'b1);
      if (!waiting) begin
        progress($sformatf("stream on fp1, %0d cycles in: fp1 ready, phase skipped", offset));
        logging = 1'b0;
        wait_idle(200);
        continue;
      end
      found++;
      name = $sformatf("CLEAR on fp0 beside a slice 0 stream, tile waiting in port register 1, phase %0d", offset);
      progress($sformatf("stream on fp1, %0d cycles in: fp1 not ready, CLEAR on fp0 with pwr_req", offset));
      push(0, make_clear(pair));
      pwr_req = 1'b1;
      next_cycle();
      if (!accepted[0] || accepted[1] || (request_high != cycle - 1))
        fail($sformatf("%s: the CLEAR was not accepted alone in r", name));
      finish_clear_drain(name, pair, drain, acknowledge);
      worst = (drain > worst) ? drain : worst;
    end
    if (found < 4)
      fail($sformatf("only %0d phases of the fp1 stream had a tile waiting in port register 1", found));
    $display("drain: CLEAR beside a one-slice stream with a tile waiting in port register 1: worst d = r+%0d", worst);

    // Five tiles into one idle slice as fast as the ports take them, pwr_req with the fifth
    // Two go in cycle c and one in each cycle after that the ports allow. The last is accepted in r with two tiles of
    // the burst in the port registers and one in the link buffer, the deepest wait that one link allows.
    worst = -1;
    for (int slice = 0; slice < 4; slice++) begin
      int burst [5];
      int start;
      foreach (burst[k])
        burst[k] = random_tile_in_slice(slice);
      wait_idle(200);
      run(16);
      wait_ready(CLEAR_OPEN_LIMIT);
      log_bin_queries();
      // The first four carry an empty mask and leave every level as it is, so the fifth tile moves the bin alone.
      for (int k = 0; k < 4; k++)
        push(k % 2, tile_packet(burst[k], 16'h0000, random_quads(16'h8000, 16'h1000), 4'h0));
      push(0, edge_tile(burst[4], slice % 2, 32'h0100));
      start = cycle;
      accepts.delete();
      while (accepts.size() < 4) begin
        if (cycle > start + CLEAR_OPEN_LIMIT) begin
          fail($sformatf("burst of five into slice %0d not taken within %0d cycles", slice, CLEAR_OPEN_LIMIT));
          break;
        end
        next_cycle();
        for (int p = 0; p < 2; p++)
          if (accepted[p])
            accepts.push_back(cycle - 1 - start);
      end

      // The fifth tile presents on fp0, whose ready comes from registers
      while (ready_of(0) !== 1'b1) begin
        if (cycle > start + CLEAR_OPEN_LIMIT) begin
          fail($sformatf("burst of five into slice %0d: fp0 did not take the fifth tile", slice));
          break;
        end
        next_cycle();
      end
      pwr_req = 1'b1;
      next_cycle();
      if (!accepted[0] || (request_high != cycle - 1))
        fail($sformatf("burst of five into slice %0d: the fifth tile was not accepted in r", slice));
      accepts.push_back(request_high - start);
      final_bin = model.bin_bound;
      name = $sformatf("burst of five into idle slice %0d, accepted in c+%0d, c+%0d, c+%0d, c+%0d and r = c+%0d",
                       slice, accepts[0], accepts[1], accepts[2], accepts[3], accepts[4]);
      drain_to_off(name, drain, acknowledge);
      expect_bin_landing(name, acknowledge, final_bin);
      landed = '{burst[0], burst[1], burst[2], burst[3], burst[4]};
      expect_levels(landed, $sformatf("%s, read with the slices off", name));
      query_mode = QUERY_RANDOM;
      power_up_again();
      worst = (drain > worst) ? drain : worst;
    end
    $display("drain: burst of five tiles into one idle slice, the last in r: worst d = r+%0d", worst);
  endtask

  // Run 11: drain of each case that the power-down must meet
  task automatic test_drain();
    int drain;
    int acknowledge;
    int worst;
    int start;
    int tile;
    int last_accept [2];
    int together;
    int offset;
    bit request;
    int block;
    int pair_tiles [2];
    int accept;
    int errors;
    int waited;
    int taken;
    int burst [4];
    int landed [$];
    string name;
    bit [31:0] pair;
    bit [31:0] final_bin;

    // Streams into one slice wait behind each other, so W is 24
    window = CONTENDED_WINDOW;
    bring_up(10);
    clear_to(make_pair(16'h7800, 16'h8800));
    query_mode = QUERY_RANDOM;

    // CLEAR behind a one-slice stream on its own port
    worst = -1;
    for (int count = 6; count < 10; count++) begin
      progress($sformatf("%0d tiles for slice 0 on fp1, then a CLEAR on fp1 accepted with pwr_req", count));
      start = cycle;
      pair = make_pair(16'h7000 + 16'(count), 16'h9000);
      log_bin_queries();
      push_slice_stream(1, 0, count);
      push(1, make_clear(pair));
      request_with(1, KIND_CLEAR);
      progress($sformatf("pwr_req sampled high %0d cycles after the stream started", request_high - start));
      finish_clear_drain($sformatf("CLEAR behind %0d tiles for slice 0 on fp1", count), pair, drain, acknowledge);
      worst = (drain > worst) ? drain : worst;
    end
    $display("drain: CLEAR behind a one-slice stream on its port: worst d = r+%0d", worst);

    // CLEAR on fp0 beside a one-slice stream on fp1, the request one cycle later each time
    worst = -1;
    for (int offset = 8; offset < 12; offset++) begin
      progress($sformatf("tiles for slice 0 on fp1, a CLEAR on fp0 with pwr_req %0d cycles later", offset));
      start = cycle;
      pair = make_pair(16'h7100 + 16'(offset), 16'h9100);
      log_bin_queries();
      push_slice_stream(1, 0, 16);
      run(offset);
      push(0, make_clear(pair));
      request_with(0, KIND_CLEAR);
      progress($sformatf("pwr_req sampled high %0d cycles after the stream started", request_high - start));
      finish_clear_drain($sformatf("CLEAR on fp0 beside a slice 0 stream, phase %0d", offset), pair, drain, acknowledge);
      worst = (drain > worst) ? drain : worst;
    end
    $display("drain: CLEAR beside a one-slice stream: worst d = r+%0d", worst);

    // CLEAR with nothing ahead and the links idle
    // The specification gives d = r+2. The CLEAR holds in the top from d, which the bin queries of d-2 and d-1 show.
    worst = -1;
    for (int port = 0; port < 2; port++) begin
      name = $sformatf("CLEAR alone on fp%0d", port);
      pair = make_pair(16'h7200, 16'h9200 + 16'(port));
      progress($sformatf("CLEAR alone on fp%0d accepted with pwr_req", port));
      if (model.bin_bound == pair)
        fail($sformatf("%s: the bin already holds the CLEAR pair, so the queries cannot show the CLEAR", name));
      log_bin_queries();
      push(port, make_clear(pair));
      request_with(port, KIND_CLEAR);
      finish_clear_drain(name, pair, drain, acknowledge);
      expect_drain(name, drain, 2);
      worst = (drain > worst) ? drain : worst;
    end
    $display("drain: CLEAR with nothing ahead: worst d = r+%0d", worst);

    // Slices 0 and 1 share update port 0, so their last updates meet and one waits in its holding register
    // The slice 0 tiles lower the bin and the slice 1 tiles raise it, so the held update still moves the bin.
    worst = -1;
    together = 0;
    for (int offset = 12; offset < 16; offset++) begin
      progress($sformatf("tiles for slice 0 on fp0 and slice 1 on fp1, pwr_req %0d cycles later", offset));
      log_bin_queries();
      push_edge_stream(0, 0, 16, 1'b1);
      push_edge_stream(1, 1, 16, 1'b0);
      last_accept = '{-1, -1};
      for (int k = 0; k <= offset; k++) begin
        if (k == offset)
          pwr_req = 1'b1;
        next_cycle();
        for (int p = 0; p < 2; p++)
          if (accepted[p])
            last_accept[p] = cycle - 1;
      end
      progress($sformatf("last tiles accepted in r-%0d on fp0 and r-%0d on fp1",
                         request_high - last_accept[0], request_high - last_accept[1]));
      if (last_accept[0] == last_accept[1])
        together++;
      finish_tile_drain($sformatf("slices 0 and 1 on update port 0, phase %0d", offset), model.bin_bound, drain, acknowledge);
      worst = (drain > worst) ? drain : worst;
    end
    $display("drain: last updates of slices 0 and 1 in one cycle: worst d = r+%0d", worst);
    if (together == 0)
      fail("no phase accepted the last tiles of slices 0 and 1 in one cycle, so no update waited in a holding register");

    // Lone tile into each slice
    // The specification gives d = r+9. The tile widens the bin, so the bin queries of d-1 and d place the last
    // landing exactly, and the levels are read again while the slices are off.
    worst = -1;
    for (int slice = 0; slice < 4; slice++) begin
      tile = random_tile_in_slice(slice);
      name = $sformatf("tile alone in slice %0d", slice);
      progress($sformatf("tile %0d alone on fp%0d accepted with pwr_req", tile, slice % 2));
      log_bin_queries();
      push(slice % 2, widening_tile(tile, 32'h0100));
      request_with(slice % 2, KIND_TILE);
      final_bin = model.bin_bound;
      drain_to_off(name, drain, acknowledge);
      expect_drain(name, drain, 9);
      expect_bin_landing(name, acknowledge, final_bin);
      landed = '{tile};
      expect_levels(landed, $sformatf("%s, read with the slices off", name));
      query_mode = QUERY_RANDOM;
      power_up_again();
      worst = (drain > worst) ? drain : worst;
    end
    $display("drain: tile alone: worst d = r+%0d", worst);

    // Two tiles into idle slices on one update port, accepted together with pwr_req
    // Their updates reach the port in one cycle, so one waits in its holding register and lands in the bin a cycle
    // after the other. One tile lowers the bin and the other raises it, so the bin query of d-1 misses one of them.
    worst = -1;
    for (int port = 0; port < 2; port++) begin
      pair_tiles[0] = random_tile_in_slice(2 * port);
      pair_tiles[1] = random_tile_in_slice(2 * port + 1);
      name = $sformatf("tiles alone in slices %0d and %0d on update port %0d", 2 * port, 2 * port + 1, port);
      progress($sformatf("tiles %0d on fp0 and %0d on fp1 accepted together with pwr_req", pair_tiles[0], pair_tiles[1]));
      run(16);
      wait_idle(200);
      wait_ready(CLEAR_OPEN_LIMIT);
      log_bin_queries();
      push(0, edge_tile(pair_tiles[0], 1'b1, 32'h0100));
      push(1, edge_tile(pair_tiles[1], 1'b0, 32'h0100));
      pwr_req = 1'b1;
      next_cycle();
      if (!accepted[0] || !accepted[1] || (request_high != cycle - 1))
        fail($sformatf("%s: the two tiles were not both accepted in r", name));
      final_bin = model.bin_bound;
      drain_to_off(name, drain, acknowledge);
      expect_bin_landing(name, acknowledge, final_bin);
      landed = '{pair_tiles[0], pair_tiles[1]};
      expect_levels(landed, $sformatf("%s, read with the slices off", name));
      query_mode = QUERY_RANDOM;
      power_up_again();
      worst = (drain > worst) ? drain : worst;
    end
    $display("drain: two tiles on one update port: worst d = r+%0d", worst);

    // CLEAR over an update held for level 2
    // Tiles into idle slices 0 and 1 in one cycle give their updates together on update port 0, so one waits in its
    // holding register. The CLEAR behind them must discard it, and the sweep moves the CLEAR past that cycle.
    worst = -1;
    for (int round = 0; round < 20; round++) begin
      offset = 1 + round % 10;
      request = (round >= 10);
      block = rng.below(BLOCKS);
      pair_tiles[0] = random_tile_in_block_slice(block, 0);
      if (round % 2 == 1)
        block = (block + 1 + rng.below(BLOCKS - 1)) % BLOCKS;
      pair_tiles[1] = random_tile_in_block_slice(block, 1);
      pair = make_pair(16'h7A00 + 16'(round), 16'h8600 - 16'(round));
      progress($sformatf("tiles %0d (slice 0) on fp0 and %0d (slice 1) on fp1 in cycle c, CLEAR on fp0 in c+%0d%s",
                         pair_tiles[0], pair_tiles[1], offset, request ? " with pwr_req" : ""));
      run(16);
      if (request)
        log_bin_queries();
      send_together(widening_tile(pair_tiles[0], 32'h0100), widening_tile(pair_tiles[1], 32'h0100));
      start = cycle - 1;
      run(offset - 1);
      push(0, make_clear(pair));
      if (request) begin
        request_with(0, KIND_CLEAR);
        accept = request_high;
      end else
        wait_accept(0, accept);
      if (accept != start + offset)
        fail($sformatf("CLEAR accepted in c+%0d, the case needs c+%0d", accept - start, offset));
      if (request) begin
        finish_clear_drain($sformatf("CLEAR over a held level-2 update, CLEAR in c+%0d", offset), pair, drain, acknowledge);
        worst = (drain > worst) ? drain : worst;
      end else
        while (cycle <= accept + CONTENDED_WINDOW)
          next_cycle();
      errors = failures;
      expect_cleared(pair_tiles, pair, "held level-2 update under a CLEAR");
      $display("drain: CLEAR over a held level-2 update, CLEAR in c+%0d%s: blocks %0d and %0d, tiles and bin %s the CLEAR pair",
               offset, request ? " with pwr_req" : "", block_of_tile(pair_tiles[0]), block_of_tile(pair_tiles[1]),
               (failures == errors) ? "return" : "do not return");
    end
    $display("drain: CLEAR over a held level-2 update: worst d = r+%0d", worst);

    // Credits after a drain that a CLEAR alone ends
    // The drain ends while the CLEAR's credits are still out, so after the power-up every link must again hold exactly four.
    for (int port = 0; port < 2; port++) begin
      progress($sformatf("CLEAR alone on fp%0d with pwr_req, power-down and up, then a CLEAR and tiles into every slice", port));
      name = $sformatf("CLEAR alone on fp%0d before the credit check", port);
      pair = make_pair(16'h7300, 16'h9300 + 16'(port));
      log_bin_queries();
      push(port, make_clear(pair));
      request_with(port, KIND_CLEAR);
      finish_clear_drain(name, pair, drain, acknowledge);
      expect_drain(name, drain, 2);
      push(port, make_clear(make_pair(16'h7400, 16'h8C00 - 16'(port))));
      wait_accept(port, accept);
      for (int slice = 0; slice < 4; slice++)
        for (int k = 0; k < 6; k++) begin
          push(0, random_tile(random_tile_in_slice(slice)));
          push(1, random_tile(random_tile_in_slice(slice)));
        end
      start = cycle;
      wait_taken(CLEAR_OPEN_LIMIT, waited, taken);
      $display("drain: credits after a CLEAR-only drain on fp%0d: d = r+%0d, then %0d tiles taken in %0d cycles, longest wait %0d cycles",
               port, drain, taken, cycle - start, waited);
      if (taken != 48)
        fail($sformatf("credits after a CLEAR-only drain: %0d of 48 tiles taken", taken));
      run(CONTENDED_WINDOW);
      sweep();
    end

    // Burst of four tiles into one idle slice, two in r-1 and two more presented in r with pwr_req
    // A port is ready only when its register can move on, so fp1 may refuse its second tile in r; that tile then
    // waits until the power-up and the burst drains as three tiles.
    worst = -1;
    for (int slice = 0; slice < 4; slice++) begin
      foreach (burst[k])
        burst[k] = random_tile_in_slice(slice);
      progress($sformatf("tiles %0d and %0d for slice %0d in r-1, tiles %0d and %0d presented in r with pwr_req",
                         burst[0], burst[1], slice, burst[2], burst[3]));
      run(16);
      log_bin_queries();
      send_together(random_tile(burst[0]), random_tile(burst[1]));

      // Move one edge of the bin with each tile of r, so the last landing shows whichever goes last
      push(0, edge_tile(burst[2], 1'b1, 32'h0100));
      push(1, edge_tile(burst[3], 1'b0, 32'h0100));
      pwr_req = 1'b1;
      next_cycle();
      if (!accepted[0] || (request_high != cycle - 1))
        fail($sformatf("burst into slice %0d: the third tile was not accepted on fp0 in r", slice));
      landed = '{burst[0], burst[1], burst[2]};
      if (accepted[1])
        landed.push_back(burst[3]);
      final_bin = model.bin_bound;
      name = $sformatf("burst into idle slice %0d, two tiles in r-1 and %0d in r", slice, accepted[0] + accepted[1]);
      drain_to_off(name, drain, acknowledge);
      expect_bin_landing(name, acknowledge, final_bin);
      expect_levels(landed, $sformatf("%s, read with the slices off", name));
      query_mode = QUERY_RANDOM;
      power_up_again();
      worst = (drain > worst) ? drain : worst;
    end
    $display("drain: burst of two tiles in r-1 and two presented in r into one idle slice: worst d = r+%0d", worst);

    drain_packet_cases();
    drain_stream_cases();

    wait_idle(400);
    run(16);
    sweep();
    query_mode = QUERY_OFF;
    run(6);
    $display("FIGURE drain_cycles %0d", drain_worst);
  endtask

  // Longest drains: the one-slice stream on both ports at four phases, and four tiles into one idle slice
  task automatic drain_stream_cases();
    int drain;
    int acknowledge;
    int phases [4];
    int worst;
    int start;
    int refusing;
    int last_accept [2];
    int burst [4];
    int landed [$];
    string name;
    bit [31:0] final_bin;

    // The fp0 tiles lower the bin and the fp1 tiles raise it, so the last update to land moves the bin.
    worst = -1;
    for (int phase = 0; phase < 4; phase++) begin
      progress($sformatf("tiles for slice 0 on both ports, pwr_req %0d cycles later", 20 + phase));
      log_bin_queries();
      push_edge_stream(0, 0, 40, 1'b1);
      push_edge_stream(1, 0, 40, 1'b0);
      run(20 + phase);
      pwr_req = 1'b1;
      next_cycle();
      finish_tile_drain($sformatf("one-slice stream on both ports, phase %0d", phase), model.bin_bound, drain, acknowledge);
      phases[phase] = drain;
      worst = (drain > worst) ? drain : worst;
    end
    $display("drain: one-slice stream on both ports: d = r+%0d, r+%0d, r+%0d and r+%0d over four phases, worst r+%0d",
             phases[0], phases[1], phases[2], phases[3], worst);

    // Burst of four tiles into one idle slice as fast as the ports take them, pwr_req with the last
    // The ports take the four tiles in three cycles, so the last waits behind three others for the link, as in the stream.
    worst = -1;
    for (int slice = 0; slice < 4; slice++) begin
      foreach (burst[k])
        burst[k] = random_tile_in_slice(slice);
      progress($sformatf("tiles %0d, %0d, %0d and %0d for slice %0d on fp0, fp1, fp0 and fp1, pwr_req with the last",
                         burst[0], burst[1], burst[2], burst[3], slice));
      run(16);
      log_bin_queries();
      send_together(random_tile(burst[0]), random_tile(burst[1]));
      start = cycle - 1;

      // Move one edge of the bin with each of the last two tiles, since the ports take turns in either order
      push(0, edge_tile(burst[2], 1'b1, 32'h0100));
      push(1, edge_tile(burst[3], 1'b0, 32'h0100));
      last_accept = '{-1, -1};
      while (!ports_idle()) begin
        if (cycle > start + CLEAR_OPEN_LIMIT) begin
          fail($sformatf("burst into slice %0d not taken within %0d cycles", slice, CLEAR_OPEN_LIMIT));
          break;
        end
        // Raise the request in the cycle that takes the last tile, which the registered ready shows in advance
        refusing = 0;
        for (int p = 0; p < 2; p++)
          if ((presented[p] || (queue_size(p) > 0)) && (ready_of(p) !== 1'b1))
            refusing++;
        if (refusing == 0)
          pwr_req = 1'b1;
        next_cycle();
        for (int p = 0; p < 2; p++)
          if (accepted[p])
            last_accept[p] = cycle - 1;
      end
      if ((pwr_req !== 1'b1) || (request_high != cycle - 1))
        fail($sformatf("burst into slice %0d: pwr_req was not sampled high with the last tile", slice));
      progress($sformatf("burst accepted in c, c+%0d on fp0 and c+%0d on fp1, r = c+%0d",
                         last_accept[0] - start, last_accept[1] - start, request_high - start));
      final_bin = model.bin_bound;
      name = $sformatf("burst of four tiles into idle slice %0d at the ports' rate, r = c+%0d", slice, request_high - start);
      drain_to_off(name, drain, acknowledge);
      expect_bin_landing(name, acknowledge, final_bin);
      landed = '{burst[0], burst[1], burst[2], burst[3]};
      expect_levels(landed, $sformatf("%s, read with the slices off", name));
      query_mode = QUERY_RANDOM;
      power_up_again();
      worst = (drain > worst) ? drain : worst;
    end
    $display("drain: burst of four tiles into one idle slice at the ports' rate: worst d = r+%0d", worst);
  endtask

  // Run 12: one-slice stream on both ports at each phase of its drain
  task automatic test_drain_stream();
    // Streams into one slice wait behind each other, so W is 24
    window = CONTENDED_WINDOW;
    bring_up(10);
    clear_to(make_pair(16'h7800, 16'h8800));
    query_mode = QUERY_RANDOM;
    drain_stream_cases();

    wait_idle(400);
    run(16);
    sweep();
    query_mode = QUERY_OFF;
    run(6);
    $display("FIGURE drain_cycles %0d", drain_worst);
  endtask

  // Random traffic for a number of cycles
  task automatic traffic(int count);
    for (int k = 0; k < count; k++) begin
      if (queue_size(0) < 4)
        push(0, random_tile(rng.below(TILES)));
      if (queue_size(1) < 4)
        push(1, random_tile(rng.below(TILES)));
      next_cycle();
    end
  endtask

  // Run 9: resets at the minimum length
  task automatic test_reset();
    int length;
    int tile;
    int accept;

    // Random traffic on both ports shares slices, so W is 24 outside the directed cases
    window = CONTENDED_WINDOW;
    // Reset from the start state at once, since the design's own checks mean nothing before it
    length = rng.between(RESET_CYCLES, 3 * RESET_CYCLES);
    progress($sformatf("first reset of %0d cycles from the start state", length));
    query_mode = QUERY_RANDOM;
    bring_up(length);
    traffic(rng.between(20, 300));
    clear_to(make_pair(16'h7000, 16'h9000));

    // Slices on, in mid-traffic
    for (int round = 0; round < 3; round++) begin
      traffic(rng.between(10, 120));
      progress("reset of 8 cycles in mid-traffic, slices on");
      pulse_reset(RESET_CYCLES);
      traffic(rng.between(STARTUP_LIMIT, 2 * STARTUP_LIMIT));
      clear_to(make_pair(16'h6000 + 16'(round), 16'hA000));
    end

    // Slices off
    traffic(rng.between(10, 100));
    progress("reset of 8 cycles with the slices off");
    pwr_req = 1'b1;
    wait_acknowledge(1'b1, DRAIN_LIMIT + 8);
    run(rng.between(1, 20));
    pulse_reset(RESET_CYCLES);
    run(rng.between(12, 40));
    pwr_req = 1'b0;
    wait_acknowledge(1'b0, REFILL_CYCLES + 8);
    traffic(rng.between(20, 100));

    // During the drain
    progress("reset of 8 cycles during the drain");
    pwr_req = 1'b1;
    run(rng.between(1, 6));
    pulse_reset(RESET_CYCLES);
    run(rng.between(12, 30));
    pwr_req = 1'b0;
    wait_acknowledge(1'b0, REFILL_CYCLES + 8);
    traffic(rng.between(20, 100));

    // During the refill
    progress("reset of 8 cycles during the refill");
    pwr_req = 1'b1;
    wait_acknowledge(1'b1, DRAIN_LIMIT + 8);
    run(4);
    pwr_req = 1'b0;
    run(rng.between(20, 240));
    pulse_reset(RESET_CYCLES);
    wait_ready(STARTUP_LIMIT + 8);
    traffic(rng.between(20, 100));

    // During the power-up after reset
    progress("reset of 8 cycles during the power-up after reset");
    pulse_reset(RESET_CYCLES);
    run(rng.between(2, 10));
    pulse_reset(RESET_CYCLES);
    wait_ready(STARTUP_LIMIT + 8);

    // Reset with the slices on, released with pwr_req low
    // The tile goes into idle slices after reset, so W is 12 until the random traffic resumes.
    traffic(rng.between(10, 100));
    use_window(VISIBLE_LIMIT);
    tile = rng.below(TILES);
    progress($sformatf("reset of 8 cycles with the slices on and pwr_req low, then tile %0d in the first ready cycle", tile));
    query_mode = QUERY_TARGET;
    target_level = 0;
    target_index = tile;
    logging = 1'b1;
    result_log.delete();
    acknowledge_low = 1'b1;
    pulse_reset(RESET_CYCLES);
    push(0, random_tile(tile));
    wait_accept(0, accept);
    if (accept != ports_open_cycle)
      fail($sformatf("tile accepted in cycle %0d, not in the first ready cycle %0d", accept, ports_open_cycle));
    run(16);
    expect_answer(accept + 12, 0, FULL_RANGE, "tile 12 cycles after the first ready cycle");
    acknowledge_low = 1'b0;
    logging = 1'b0;

    // Reset released in the cycle after pwr_req falls, slices off
    query_mode = QUERY_OFF;
    progress("slices off; pwr_req lowered in the last cycle of an 8-cycle reset");
    pwr_req = 1'b1;
    wait_acknowledge(1'b1, DRAIN_LIMIT + 8);
    run(rng.between(2, 20));
    set_reset(1'b0);
    run(RESET_CYCLES - 1);
    pwr_req = 1'b0;
    next_cycle();
    set_reset(1'b1);
    acknowledge_low = 1'b1;
    next_cycle();
    wait_ready(STARTUP_LIMIT);
    progress($sformatf("ports ready %0d cycles after rst_n rose, without a refill", cycle - release_cycle));
    logging = 1'b1;
    result_log.delete();
    sweep();
    foreach (result_log[i])
      if (result_log[i].bound != FULL_RANGE) begin
        fail($sformatf("%s %0d query of cycle %0d after the power-up without a refill answered %s, not the full range",
                       level_name(result_log[i].answer_level), result_log[i].index, result_log[i].cycle,
                       pair_text(result_log[i].bound)));
        break;
      end
    if (result_log.size() != TILES + BLOCKS + 1)
      fail($sformatf("%0d of %0d sweep queries answered", result_log.size(), TILES + BLOCKS + 1));
    progress($sformatf("%0d sweep answers checked against the full range", result_log.size()));
    acknowledge_low = 1'b0;
    logging = 1'b0;
    query_mode = QUERY_RANDOM;
    window = CONTENDED_WINDOW;

    // Random lengths and places
    for (int round = 0; round < 3; round++) begin
      traffic(rng.between(10, 200));
      length = rng.between(RESET_CYCLES, RESET_CYCLES + 4);
      progress($sformatf("reset of %0d cycles at a random place", length));
      pulse_reset(length);
      traffic(rng.between(STARTUP_LIMIT, 2 * STARTUP_LIMIT));
    end
    clear_to(make_pair(16'h7000, 16'h9000));
    traffic(200);
    wait_idle(400);
    run(16);
    query_mode = QUERY_OFF;
    run(6);
  endtask

  // Run 10: random mix of every packet, query and power request
  task automatic test_mixed();
    int draw;
    int tile;
    int count;
    int port;
    int minimum;
    int maximum;
    bit [543:0] packet;

    // Random tiles, CLEARs, resets and power cycles share slices, so W is 24
    window = CONTENDED_WINDOW;
    bring_up(rng.between(RESET_CYCLES, 20));
    query_mode = QUERY_RANDOM;
    for (int step = 0; step < 60; step++) begin
      draw = rng.below(100);
      query_gap = rng.chance(50) ? 0 : rng.below(60);
      port_gap = rng.chance(50) ? 0 : rng.below(60);
      count = rng.between(2, 80);
      port = rng.below(2);
      if (draw < 50) begin
        for (int k = 0; k < count; k++) begin
          packet = random_tile(rng.below(TILES));
          push(rng.below(2), packet);
        end
      end else if (draw < 65) begin
        tile = rng.below(TILES);
        for (int k = 0; k < count / 8 + 2; k++) begin
          packet = random_tile(rng.chance(70) ? tile : word_partner(tile));
          push(rng.below(2), packet);
        end
      end else if (draw < 78) begin
        minimum = 16'h6000 + rng.below(16'h2000);
        maximum = 16'h8000 + rng.below(16'h2000);
        push(port, make_clear(make_pair(16'(minimum), 16'(maximum))));
      end else if (draw < 86) begin
        packet = filler();
        push(port, reserved_packet(2'(2 + rng.below(2)), packet));
      end else if (draw < 93) begin
        progress("power cycle");
        run(rng.below(20));
        power_cycle(rng.between(0, 30));
      end else begin
        run(rng.below(30));
        progress("reset");
        pulse_reset(rng.between(RESET_CYCLES, RESET_CYCLES + 3));
        wait_ready(STARTUP_LIMIT + 8);
      end
      run(rng.below(40));
    end
    port_gap = 0;
    query_gap = 0;
    wait_idle(2000);
    run(16);
    query_mode = QUERY_OFF;
    run(6);
  endtask

  // End of a run
  task automatic finish_run();
    query_mode = QUERY_OFF;
    run(8);
    if (pending.size() != 0)
      fail($sformatf("%0d query results never returned", pending.size()));
    report_figures();
    progress($sformatf("%0d tiles, %0d CLEARs, %0d reserved packets accepted; %0d results checked",
                       tiles_accepted, clears_accepted, reserved_accepted, results_checked));
    if (failures > 0) begin
      progress($sformatf("%0d answers legal only in a wider window than their own, %0d never legal in %0d cycles, %0d other failures",
                         late_answers, wrong_answers, CONTENDED_WINDOW, failures - late_answers - wrong_answers));
      $display("BENCH FAIL %0d failures; first: %s", failures, first_failure);
      $fatal(1, "BENCH FAIL %s", first_failure);
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // Test selection
  initial begin
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    pwr_req = 1'b0;
    fp0_valid = 1'b0;
    fp1_valid = 1'b0;
    fp0_data = '0;
    fp1_data = '0;
    qry_valid = 1'b0;
    qry_level = '0;
    qry_index = '0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    trace = $test$plusargs("trace");
    model = new();
    rng = new(seed);
    $display("[0] %s: seed %0d, clock period %0.4f ns", test_name, seed, period_ns);
    clock_running = 1'b1;
    @(posedge clk);
    #(period_ns * 0.25);
    cycle = 1;
    cycle_process_on = 1'b1;

    case (test_name)
      "workload": test_workload();
      "order2x2": test_order2x2();
      "latency": test_latency();
      "sameaddr": test_sameaddr();
      "clear": test_clear();
      "query": test_query();
      "inphase": test_inphase();
      "power": test_power();
      "reset": test_reset();
      "mixed": test_mixed();
      "drain": test_drain();
      "drain_stream": test_drain_stream();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end
endmodule
