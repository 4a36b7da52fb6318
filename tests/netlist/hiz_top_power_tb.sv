// Top power-down four-state check

`timescale 1ns/1ps

module hiz_top_power_tb;

  import hiz_model_pkg::*;

  localparam real PERIOD_NS = 0.9433;
  localparam int RESET_CYCLES = 10;
  localparam int WINDOW = 24;
  localparam int OFF_CYCLES = 64;
  localparam int ACK_LIMIT = 40;
  localparam int DRAIN_LIMIT = 14;
  localparam int WAKE_LIMIT = 300;
  localparam int QUIET_CYCLES = 40;
  localparam int WORST_TRIALS = 6;
  localparam int STREAM_TILES = 40;
  localparam int STREAM_CYCLES = 20;
  localparam int PHASES = 6;
  localparam bit [31:0] CLEAR_PAIR = 32'h9000_7000;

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

  // Flops and power-down tasks of this netlist
  `include "power_down.svh"

  typedef struct {
    int cycle;
    int level;
    int index;
    bit exact;
  } query_entry;

  typedef enum int {PHASE_ON, PHASE_DRAIN, PHASE_CLOSING, PHASE_OFF, PHASE_WAKE, PHASE_REFILL} power_phase_t;

  hiz_model model;
  hiz_random rng;
  int seed;
  bit inject_x;

  // Count from 64, since the model's history of past cycles has no negative slots
  int cycle = 64;
  int errors = 0;
  int unknown_output_cycles = 0;
  int unknown_flop_cycles = 0;
  int queries_checked = 0;
  int tiles_accepted = 0;
  bit judging = 1'b0;
  bit watching = 1'b0;
  bit exact_queries = 1'b0;
  bit queries_on = 1'b1;
  string phase = "reset";

  bit [543:0] waiting [2][$];
  bit presented [2];
  bit [543:0] presented_packet [2];
  query_entry pending [$];
  bit query_presented = 1'b0;
  int query_presented_level;
  int query_presented_index;
  int sweep [$];
  logic [TOP_FLOPS-1:0] top_flops;
  logic [TOP_FLOPS-1:0] known_flops;
  logic [72:0] known_outputs;

  // Power sequence steps, each the first cycle in which it is seen, or -1
  string sequence_name = "normal";
  bit tallying = 1'b0;
  bit going_down = 1'b0;
  bit powered_off = 1'b0;
  bit coming_up = 1'b0;
  int request_cycle;
  int release_cycle;
  int ports_closed_cycle;
  int drain_done_cycle;
  int last_update_cycle;
  int clamps_closed_cycle;
  int gates_off_cycle;
  int reset_on_cycle;
  int ack_high_cycle;
  int gates_on_cycle;
  int reset_off_cycle;
  int clamps_open_cycle;
  int ack_low_cycle;
  int first_refill_cycle;
  int last_refill_cycle;
  int refill_beats [4];
  int held_edges [4];
  int slice_edge_cycle [4] = '{-1, -1, -1, -1};
  int updates_landed = 0;
  int tiles_dropped = 0;
  int port_valid_flop [2];
  int port_kind_flop [2][2];
  bit clear_waiting_before;
  logic [3:0] holding_before;
  int drain_expected = -1;
  int ready_in_sequence = 0;
  int spec_differences = 0;
  int longest_drain = -1;
  int longest_acknowledge;
  string longest_name;
  power_phase_t power_phase = PHASE_ON;
  power_phase_t phase_history [64];
  int phase_cycles [PHASES];
  int phase_ready [PHASES][2];
  int phase_tiles [PHASES];
  int phase_query_closed [PHASES];
  int phase_answers [PHASES][3][3];

  wire [72:0] outputs = {fp0_ready, fp1_ready, qry_ready, res_valid, res_level, res_bound, pwr_ack, scan_out};
  wire [4:0] control_outputs = {fp0_ready, fp1_ready, qry_ready, res_valid, pwr_ack};

  // Core clock
  always #(PERIOD_NS / 2.0) clk = ~clk;

  function automatic void fail(string reason);
    errors++;
    if (errors <= 20)
      $display("power-down: FAIL cycle %0d (%s): %s", cycle, phase, reason);
  endfunction

  function automatic logic ready_of(int port);
    return (port == 0) ? fp0_ready : fp1_ready;
  endfunction

  // Packets
  function automatic bit [543:0] random_tile(int tile);
    bit [511:0] quads;
    bit [15:0] mask;
    int center;
    int spread;
    int minimum;
    int maximum;
    center = 32'h2000 + rng.below(32'hC000);
    spread = rng.below(32'h0800);
    for (int q = 0; q < QUADS; q++) begin
      minimum = center - rng.below(spread + 1);
      maximum = center + rng.below(spread + 1);
      quads[32 * q +: 32] = make_pair(16'(minimum), 16'(maximum));
    end
    mask = 16'(rng.next());
    if (mask == 16'h0000)
      mask = 16'h0001;
    return tile_packet(tile, mask, quads, 4'(rng.next()));
  endfunction

  // One quad just outside the tile's bound, so the merge shows the refilled value
  function automatic bit [543:0] probe_tile(int tile);
    bit [511:0] quads;
    bit [31:0] bound;
    int quad;
    bound = model.tile_bound[tile];
    quad = rng.below(QUADS);
    quads = '0;
    if (rng.chance(50))
      quads[32 * quad +: 32] = make_pair(low(bound) - 16'd1, low(bound));
    else
      quads[32 * quad +: 32] = make_pair(high(bound), high(bound) + 16'd1);
    return tile_packet(tile, 16'(1 << quad), quads, 4'd0);
  endfunction

  // Drive the ports for this cycle
  function automatic void drive_inputs();
    for (int p = 0; p < 2; p++)
      if (!presented[p] && (waiting[p].size() > 0)) begin
        presented[p] = 1'b1;
        presented_packet[p] = waiting[p].pop_front();
      end
    fp0_valid = presented[0];
    fp1_valid = presented[1];
    fp0_data = presented[0] ? presented_packet[0] : 544'(rng.next());
    fp1_data = presented[1] ? presented_packet[1] : 544'(rng.next());
    if (!query_presented && (sweep.size() > 0)) begin
      query_presented = 1'b1;
      query_presented_index = sweep.pop_front();
      query_presented_level = query_presented_index >> 10;
      query_presented_index = query_presented_index & 1023;
    end else if (!query_presented && queries_on && rng.chance(70)) begin
      query_presented = 1'b1;
      query_presented_level = rng.below(4);
      query_presented_index = rng.below(1024);
    end
    qry_valid = query_presented;
    qry_level = 2'(query_presented_level);
    qry_index = 10'(query_presented_index);
  endfunction

  // Judge one answer against the model
  function automatic void check_result(query_entry query);
    int level;
    int entry;
    int answered;
    bit [31:0] bound;
    level = (query.level > 2) ? 2 : query.level;
    answered = res_level;
    if ($isunknown({res_level, res_bound})) begin
      fail($sformatf("query of cycle %0d (%s %0d) answered with unknown bits, level %b bound %h",
                     query.cycle, level_name(level), query.index, res_level, res_bound));
      return;
    end
    if ((answered < level) || (answered > 2) || ((level > 0) && (answered != level)) ||
        (query.exact && (answered != level))) begin
      fail($sformatf("query of cycle %0d (%s %0d) answered from level %0d", query.cycle, level_name(level),
                     query.index, answered));
      return;
    end
    phase_answers[phase_history[(query.cycle + 1) % 64]][level][answered]++;
    case (answered)
      0: entry = query.index;
      1: entry = (level == 0) ? block_of_tile(query.index) : (query.index & 31);
      default: entry = 0;
    endcase
    bound = res_bound;
    if (query.exact) begin
      if (bound != model.value_now(answered, entry))
        fail($sformatf("%s %0d is %s, the model has %s", level_name(answered), entry, pair_text(bound),
                       pair_text(model.value_now(answered, entry))));
    end else if (!model.legal(query.cycle, answered, entry, bound, WINDOW))
      fail($sformatf("query of cycle %0d: %s %0d is %s, outside the model's window (now %s)", query.cycle,
                     level_name(answered), entry, pair_text(bound), pair_text(model.value_now(answered, entry))));
    queries_checked++;
  endfunction

  // Watch the outputs and the always-on flops
  // A bit is judged once it has been known, since flops without reset start unknown.
  function automatic void check_unknowns();
    if (judging && $isunknown(control_outputs))
      fail($sformatf("control output unknown: ready %b%b qry_ready %b res_valid %b pwr_ack %b",
                     fp0_ready, fp1_ready, qry_ready, res_valid, pwr_ack));
    if (!watching)
      return;
    read_top_flops(top_flops);
    if ($isunknown(outputs & known_outputs)) begin
      unknown_output_cycles++;
      fail($sformatf("output went unknown: ready %b%b qry_ready %b res %b/%b/%h pwr_ack %b scan_out %h",
                     fp0_ready, fp1_ready, qry_ready, res_valid, res_level, res_bound, pwr_ack, scan_out));
    end
    if ($isunknown(top_flops & known_flops)) begin
      unknown_flop_cycles++;
      for (int i = 0; i < TOP_FLOPS; i++)
        if (known_flops[i] && $isunknown(top_flops[i])) begin
          fail($sformatf("always-on flop %s went unknown", top_flop_names[i]));
          known_flops[i] = 1'b0;
        end
    end
  endfunction

  // Slice clock edges, each marked with the cycle that it ends
  for (genvar s = 0; s < 4; s++) begin : g_edge
    wire slice_clock = (s == 0) ? dut.u_slice0.clk : (s == 1) ? dut.u_slice1.clk :
                       (s == 2) ? dut.u_slice2.clk : dut.u_slice3.clk;
    wire slice_reset_n = (s == 0) ? dut.u_slice0.rst_n : (s == 1) ? dut.u_slice1.rst_n :
                         (s == 2) ? dut.u_slice2.rst_n : dut.u_slice3.rst_n;
    always @(posedge slice_clock) begin
      slice_edge_cycle[s] = cycle;
      if (coming_up && (slice_reset_n === 1'b0))
        held_edges[s]++;
    end
  end

  function automatic int last_slice_edge();
    int last;
    last = -1;
    for (int s = 0; s < 4; s++)
      if (slice_edge_cycle[s] > last)
        last = slice_edge_cycle[s];
    return last;
  endfunction

  // Print a step with its cycle and its distance from the pwr_req edge
  function automatic void report_step(int reference, string reference_name, string text);
    $display("power-down: %s, cycle %0d, %s+%0d: %s", sequence_name, cycle, reference_name, cycle - reference, text);
  endfunction

  // Fail on any difference from the specification's power sequence
  function automatic void differs(string text);
    spec_differences++;
    fail($sformatf("%s: differs from the power sequence: %s", sequence_name, text));
  endfunction

  // Compare a step with the power handshake table of the interface specification
  function automatic string against_table(int expected, int base, string base_name);
    if (cycle == expected)
      return $sformatf(", as specified (%s+%0d)", base_name, expected - base);
    differs($sformatf("a step at %s+%0d, the specification gives %s+%0d", base_name, cycle - base, base_name, expected - base));
    return $sformatf(", differs: the specification gives %s+%0d", base_name, expected - base);
  endfunction

  // Match a flop name with or without the suffix that synthesis adds
  function automatic bit named(string name, string register);
    if (name == register)
      return 1'b1;
    return (name.len() > register.len()) && (name.substr(0, register.len()) == {register, "$"});
  endfunction

  // Find the port register flops that show a CLEAR waiting
  function automatic void find_port_flops();
    for (int p = 0; p < 2; p++) begin
      port_valid_flop[p] = -1;
      port_kind_flop[p] = '{-1, -1};
    end
    for (int i = 0; i < TOP_FLOPS; i++)
      for (int p = 0; p < 2; p++) begin
        if (named(top_flop_names[i], $sformatf("u_port%0d.valid", p)))
          port_valid_flop[p] = i;
        for (int b = 0; b < 2; b++)
          if (named(top_flop_names[i], $sformatf("u_port%0d.kind[%0d]", p, b)))
            port_kind_flop[p][b] = i;
      end
    for (int p = 0; p < 2; p++)
      if ((port_valid_flop[p] < 0) || (port_kind_flop[p][0] < 0) || (port_kind_flop[p][1] < 0))
        fail($sformatf("port register %0d: valid or kind flop not found in the netlist, so the drain cannot be measured", p));
  endfunction

  // A CLEAR held in a port register has not taken effect yet
  // A flop's state is the inverse of its QN pin.
  function automatic bit clear_waiting();
    logic [TOP_FLOPS-1:0] flops;
    logic valid;
    logic [1:0] kind;
    read_top_flops(flops);
    clear_waiting = 1'b0;
    for (int p = 0; p < 2; p++) begin
      if ((port_valid_flop[p] < 0) || (port_kind_flop[p][0] < 0) || (port_kind_flop[p][1] < 0))
        return 1'b1;
      valid = ~flops[port_valid_flop[p]];
      kind = {~flops[port_kind_flop[p][1]], ~flops[port_kind_flop[p][0]]};
      if ($isunknown(valid) || (valid && $isunknown(kind))) begin
        fail($sformatf("port register %0d is unknown in the drain: valid %b kind %b", p, valid, kind));
        return 1'b1;
      end
      if (valid && (kind == KIND_CLEAR))
        clear_waiting = 1'b1;
    end
  endfunction

  function automatic void start_down();
    logic [3:0][2:0] credits;
    going_down = 1'b1;
    request_cycle = cycle;
    clear_waiting_before = 1'b1;
    holding_before = 4'b0000;
    ports_closed_cycle = -1;
    drain_done_cycle = -1;
    last_update_cycle = -1;
    clamps_closed_cycle = -1;
    gates_off_cycle = -1;
    reset_on_cycle = -1;
    ack_high_cycle = -1;
    ready_in_sequence = 0;
    credits = link_credits();
    report_step(request_cycle, "r", $sformatf("pwr_req sampled high (r), slice credits in use %0d %0d %0d %0d of 4",
                4 - int'(credits[0]), 4 - int'(credits[1]), 4 - int'(credits[2]), 4 - int'(credits[3])));
  endfunction

  function automatic void start_up();
    coming_up = 1'b1;
    release_cycle = cycle;
    gates_on_cycle = -1;
    reset_off_cycle = -1;
    clamps_open_cycle = -1;
    ack_low_cycle = -1;
    first_refill_cycle = -1;
    last_refill_cycle = -1;
    for (int s = 0; s < 4; s++) begin
      refill_beats[s] = 0;
      held_edges[s] = 0;
    end
    report_step(release_cycle, "u", $sformatf("pwr_req sampled low (u), %0d cycles after pwr_ack rose", cycle - ack_high_cycle));
  endfunction

  // Steps from pwr_req high to pwr_ack high
  function automatic void track_down(int open_clamps, int closed_clamps, logic [3:0] gates, logic [3:0] resets,
                                     logic [3:0] landing, logic [3:0] holding);
    logic [3:0] leaving;
    int last_edge;
    leaving = {dut.u_slice3.upd_valid, dut.u_slice2.upd_valid, dut.u_slice1.upd_valid, dut.u_slice0.upd_valid};
    if ((fp0_ready === 1'b1) || (fp1_ready === 1'b1))
      ready_in_sequence++;
    else if (ports_closed_cycle < 0) begin
      ports_closed_cycle = cycle;
      report_step(request_cycle, "r", {"footprint ports not ready", against_table(request_cycle + 1, request_cycle, "r")});
    end
    if ((drain_done_cycle < 0) && (leaving !== 4'b0000))
      last_update_cycle = cycle;

    // Find the drain end d one cycle late
    // Cycle c = cycle-1 is d when no CLEAR waited in a port register in c, every accepted tile (less those dropped
    // beside a CLEAR) had passed the top's update registers by the end of c, and the update and holding registers
    // are empty now. A holding register that is still full kept an update that its port did not serve in c.
    if ((drain_done_cycle < 0) && (cycle >= request_cycle + 2) && !clear_waiting_before &&
        (updates_landed + tiles_dropped == tiles_accepted) && (landing === 4'b0000) && (holding === 4'b0000)) begin
      drain_done_cycle = cycle - 1;
      $display("power-down: %s, cycle %0d, r+%0d: drain done (d), no CLEAR waiting and all %0d accepted tiles landed at the end of d (%0d dropped beside a CLEAR), holding registers full in d %b, %s%s",
               sequence_name, drain_done_cycle, drain_done_cycle - request_cycle, tiles_accepted, tiles_dropped, holding_before,
               (last_update_cycle < 0) ? "no update left a slice in the drain" :
               $sformatf("the last update left its slice in cycle %0d (r+%0d)", last_update_cycle, last_update_cycle - request_cycle),
               (drain_expected >= 0) ? $sformatf(", the specification gives r+%0d", drain_expected) :
                                       $sformatf(", the specification gives at most r+%0d", DRAIN_LIMIT));
      if (drain_done_cycle - request_cycle > DRAIN_LIMIT)
        fail($sformatf("%s: the drain ends at r+%0d, the specification gives at most r+%0d", sequence_name,
                       drain_done_cycle - request_cycle, DRAIN_LIMIT));
      if ((drain_expected >= 0) && (drain_done_cycle - request_cycle != drain_expected))
        fail($sformatf("%s: the drain ends at r+%0d, the specification gives r+%0d", sequence_name,
                       drain_done_cycle - request_cycle, drain_expected));
    end
    if (drain_done_cycle < 0) begin
      clear_waiting_before = clear_waiting();
      holding_before = holding;
    end
    if ((clamps_closed_cycle < 0) && (closed_clamps == CLAMPS)) begin
      clamps_closed_cycle = cycle;
      report_step(request_cycle, "r", {$sformatf("clamps closed, all %0d clamp enables low", CLAMPS),
                  against_table(drain_done_cycle + 1, drain_done_cycle, "d")});
    end
    if ((gates_off_cycle < 0) && (gates === 4'b0000)) begin
      gates_off_cycle = cycle;
      report_step(request_cycle, "r", {$sformatf("slice clock gates off, every gate enable low, last slice clock edge ended cycle %0d",
                  last_slice_edge()), against_table(drain_done_cycle + 2, drain_done_cycle, "d")});
    end
    if ((reset_on_cycle < 0) && (resets === 4'b0000)) begin
      reset_on_cycle = cycle;
      report_step(request_cycle, "r", {"slice reset asserted, every slice rst_n low", against_table(drain_done_cycle + 3, drain_done_cycle, "d")});
    end
    if (pwr_ack === 1'b1) begin
      ack_high_cycle = cycle;
      report_step(request_cycle, "r", {"pwr_ack high, VDD_SW may be removed", against_table(drain_done_cycle + 4, drain_done_cycle, "d")});
      last_edge = last_slice_edge();
      if ((gates_off_cycle >= 0) && (last_edge >= gates_off_cycle)) begin
        differs($sformatf("a slice clock edge ended cycle %0d, after the gates were off", last_edge));
        report_step(request_cycle, "r", $sformatf("differs: a slice clock edge ended cycle %0d, after the gates were off", last_edge));
      end
      if ((ports_closed_cycle < 0) || (drain_done_cycle < 0) || (clamps_closed_cycle < 0) || (gates_off_cycle < 0) ||
          (reset_on_cycle < 0))
        fail($sformatf("pwr_ack rose before every step was seen: ports %0d, drain %0d, clamps %0d, gates %0d, slice reset %0d",
                       ports_closed_cycle, drain_done_cycle, clamps_closed_cycle, gates_off_cycle, reset_on_cycle));
      else if (ack_high_cycle - 4 != drain_done_cycle)
        fail($sformatf("%s: pwr_ack rose at r+%0d, so pwr_ack-4 is r+%0d, but the drain measured inside ends at d = r+%0d",
                       sequence_name, ack_high_cycle - request_cycle, ack_high_cycle - 4 - request_cycle,
                       drain_done_cycle - request_cycle));
      $display("power-down: %s: d = r+%0d, pwr_ack at r+%0d", sequence_name, drain_done_cycle - request_cycle,
               ack_high_cycle - request_cycle);
      if (ready_in_sequence > 0) begin
        differs($sformatf("a footprint port was ready in %0d cycles after r", ready_in_sequence));
        report_step(request_cycle, "r", $sformatf("differs: a footprint port was ready in %0d cycles after r", ready_in_sequence));
      end
      if (drain_done_cycle - request_cycle > longest_drain) begin
        longest_drain = drain_done_cycle - request_cycle;
        longest_acknowledge = ack_high_cycle - request_cycle;
        longest_name = sequence_name;
      end
      going_down = 1'b0;
      powered_off = 1'b1;
    end
  endfunction

  // Steps from pwr_req low to the footprint ports ready
  function automatic void track_up(int open_clamps, int closed_clamps, logic [3:0] gates, logic [3:0] resets);
    for (int s = 0; s < 4; s++) begin
      logic valid;
      logic [1:0] kind;
      case (s)
        0: begin valid = dut.u_slice0.pkt_valid; kind = dut.u_slice0.pkt_data[281:280]; end
        1: begin valid = dut.u_slice1.pkt_valid; kind = dut.u_slice1.pkt_data[281:280]; end
        2: begin valid = dut.u_slice2.pkt_valid; kind = dut.u_slice2.pkt_data[281:280]; end
        default: begin valid = dut.u_slice3.pkt_valid; kind = dut.u_slice3.pkt_data[281:280]; end
      endcase
      if ((valid === 1'b1) && (kind === 2'd2)) begin
        refill_beats[s]++;
        if (first_refill_cycle < 0) begin
          first_refill_cycle = cycle;
          report_step(release_cycle, "u", "first refill beat at the slice pins");
        end
        last_refill_cycle = cycle;
      end
    end
    if ((ack_low_cycle < 0) && ((fp0_ready === 1'b1) || (fp1_ready === 1'b1)))
      ready_in_sequence++;
    if ((gates_on_cycle < 0) && (gates === 4'b1111)) begin
      gates_on_cycle = cycle;
      report_step(release_cycle, "u", {"slice clock gates on, slice reset held", against_table(release_cycle + 1, release_cycle, "u")});
    end
    if ((reset_off_cycle < 0) && (resets === 4'b1111)) begin
      reset_off_cycle = cycle;
      report_step(release_cycle, "u", {$sformatf("slice reset released after %0d %0d %0d %0d slice clock edges",
                  held_edges[0], held_edges[1], held_edges[2], held_edges[3]), against_table(release_cycle + 9, release_cycle, "u")});
      for (int s = 0; s < 4; s++)
        if (held_edges[s] != 8) begin
          differs($sformatf("slice %0d had %0d slice clock edges in reset, the specification gives 8", s, held_edges[s]));
          report_step(release_cycle, "u", $sformatf("differs: the specification holds the slice reset for 8 slice clock edges, slice %0d had %0d",
                      s, held_edges[s]));
        end
    end
    if ((clamps_open_cycle < 0) && (open_clamps == CLAMPS)) begin
      clamps_open_cycle = cycle;
      report_step(release_cycle, "u", {$sformatf("clamps open, all %0d clamp enables high", CLAMPS), against_table(release_cycle + 9, release_cycle, "u")});
    end
    if ((ack_low_cycle < 0) && (pwr_ack === 1'b0)) begin
      ack_low_cycle = cycle;
      report_step(release_cycle, "u", {"pwr_ack low", against_table(release_cycle + 267, release_cycle, "u")});
    end else if ((ack_low_cycle >= 0) && ((fp0_ready === 1'b1) || (fp1_ready === 1'b1))) begin
      report_step(release_cycle, "u", {"footprint ports ready", against_table(ack_low_cycle + 1, release_cycle, "u")});
      report_step(release_cycle, "u", $sformatf("refill done: %0d %0d %0d %0d beats into the slices from cycle %0d (u+%0d) to cycle %0d (u+%0d)",
                  refill_beats[0], refill_beats[1], refill_beats[2], refill_beats[3], first_refill_cycle,
                  first_refill_cycle - release_cycle, last_refill_cycle, last_refill_cycle - release_cycle));
      for (int s = 0; s < 4; s++)
        if (refill_beats[s] != TILES / 4) begin
          differs($sformatf("slice %0d took %0d refill beats, not %0d", s, refill_beats[s], TILES / 4));
          report_step(release_cycle, "u", $sformatf("differs: slice %0d took %0d refill beats, one per tile would be %0d", s,
                      refill_beats[s], TILES / 4));
        end
      if (ready_in_sequence > 0) begin
        differs($sformatf("a footprint port was ready in %0d cycles before pwr_ack fell", ready_in_sequence));
        report_step(release_cycle, "u", $sformatf("differs: a footprint port was ready in %0d cycles before pwr_ack fell",
                    ready_in_sequence));
      end
      if ((gates_on_cycle < 0) || (reset_off_cycle < 0) || (clamps_open_cycle < 0) || (first_refill_cycle < 0))
        fail($sformatf("the ports opened before every step was seen: gates %0d, slice reset %0d, clamps %0d, refill %0d",
                       gates_on_cycle, reset_off_cycle, clamps_open_cycle, first_refill_cycle));
      coming_up = 1'b0;
      powered_off = 1'b0;
    end
  endfunction

  // Follow the power sequence at the ports and inside
  function automatic void track_sequence();
    int open_clamps;
    int closed_clamps;
    logic [3:0] gates;
    logic [3:0] resets;
    logic [3:0] landing;
    logic [3:0] holding;
    read_clamp_enables(open_clamps, closed_clamps);
    gates = slice_gate_enables();
    resets = {dut.u_slice3.rst_n, dut.u_slice2.rst_n, dut.u_slice1.rst_n, dut.u_slice0.rst_n};
    landing = update_valid_flops();
    holding = hold_valid_flops();

    if ((pwr_req === 1'b1) && !going_down && !powered_off)
      start_down();
    else if (going_down && (cycle > request_cycle))
      track_down(open_clamps, closed_clamps, gates, resets, landing, holding);
    if ((pwr_req === 1'b0) && powered_off && !coming_up)
      start_up();
    else if (coming_up && (cycle > release_cycle))
      track_up(open_clamps, closed_clamps, gates, resets);
    for (int s = 0; s < 4; s++)
      updates_landed += (landing[s] === 1'b1);

    // Name the phase of this cycle
    if (going_down)
      power_phase = (cycle == request_cycle) ? PHASE_ON :
                    ((drain_done_cycle < 0) || (drain_done_cycle == cycle)) ? PHASE_DRAIN : PHASE_CLOSING;
    else if (coming_up)
      power_phase = (cycle == release_cycle) ? PHASE_OFF :
                    ((clamps_open_cycle < 0) || (clamps_open_cycle == cycle)) ? PHASE_WAKE : PHASE_REFILL;
    else if (powered_off)
      power_phase = PHASE_OFF;
    else
      power_phase = PHASE_ON;
    phase_history[cycle % 64] = power_phase;
    if (tallying) begin
      phase_cycles[power_phase]++;
      phase_ready[power_phase][0] += (fp0_ready === 1'b1);
      phase_ready[power_phase][1] += (fp1_ready === 1'b1);
      phase_query_closed[power_phase] += (qry_ready !== 1'b1);
    end
  endfunction

  function automatic string phase_name(int phase);
    case (phase)
      PHASE_ON: return "on";
      PHASE_DRAIN: return "drain";
      PHASE_CLOSING: return "clamp to acknowledge";
      PHASE_OFF: return "off";
      PHASE_WAKE: return "wake";
      default: return "refill";
    endcase
  endfunction

  // Print what footprints and queries saw in each phase
  // Queries are counted by the phase of the cycle in which they read the levels.
  function automatic void report_phases();
    for (int phase = 0; phase < PHASES; phase++) begin
      $display("power-down: phase %s, %0d cycles: fp0_ready high in %0d, fp1_ready in %0d, %0d tiles accepted, qry_ready low in %0d",
               phase_name(phase), phase_cycles[phase], phase_ready[phase][0], phase_ready[phase][1], phase_tiles[phase],
               phase_query_closed[phase]);
      $display("power-down: phase %s, answers at res_level 0/1/2: tile %0d/%0d/%0d, block %0d/%0d/%0d, bin %0d/%0d/%0d",
               phase_name(phase), phase_answers[phase][0][0], phase_answers[phase][0][1], phase_answers[phase][0][2],
               phase_answers[phase][1][0], phase_answers[phase][1][1], phase_answers[phase][1][2],
               phase_answers[phase][2][0], phase_answers[phase][2][1], phase_answers[phase][2][2]);
      if ((phase != PHASE_ON) && (phase_ready[phase][0] + phase_ready[phase][1] > 0)) begin
        differs($sformatf("footprint port ready in phase %s", phase_name(phase)));
        $display("power-down: phase %s differs: the specification keeps the footprint ports not ready", phase_name(phase));
      end
      if (phase_query_closed[phase] > 0) begin
        differs($sformatf("qry_ready low in phase %s", phase_name(phase)));
        $display("power-down: phase %s differs: the specification keeps qry_ready high outside reset", phase_name(phase));
      end
      if ((phase == PHASE_CLOSING || phase == PHASE_OFF || phase == PHASE_WAKE) && (phase_answers[phase][0][1] > 0)) begin
        differs($sformatf("tile queries answered from level 2 in phase %s", phase_name(phase)));
        $display("power-down: phase %s differs: tile queries answered from level 2 with no refill and no level-1 write",
                 phase_name(phase));
      end
    end
  endfunction

  // One cycle of checks at the sample point
  function automatic void sample_cycle();
    query_entry query;
    bit cleared;
    bit expected;
    int tiles_now;
    check_unknowns();
    track_sequence();

    // Results
    expected = (pending.size() > 0) && (pending[0].cycle + 3 == cycle);
    if (judging && (res_valid !== expected))
      fail($sformatf("res_valid %b, expected %b", res_valid, expected));
    if (expected) begin
      query = pending.pop_front();
      if (res_valid === 1'b1)
        check_result(query);
    end

    // Queries
    if (query_presented && (qry_ready === 1'b1)) begin
      query.cycle = cycle;
      query.level = query_presented_level;
      query.index = query_presented_index;
      query.exact = exact_queries;
      pending.push_back(query);
      query_presented = 1'b0;
    end

    // Footprints, tiles ahead of a CLEAR
    cleared = 1'b0;
    tiles_now = 0;
    for (int p = 0; p < 2; p++)
      if (presented[p] && (ready_of(p) === 1'b1) && (presented_packet[p][543:542] == KIND_TILE)) begin
        model.merge_tile(int'(presented_packet[p][537:528]), presented_packet[p][527:512], presented_packet[p][511:0]);
        tiles_accepted++;
        tiles_now++;
        phase_tiles[power_phase] += tallying;
      end
    for (int p = 0; p < 2; p++)
      if (presented[p] && (ready_of(p) === 1'b1)) begin
        if (presented_packet[p][543:542] == KIND_CLEAR) begin
          model.clear_all(presented_packet[p][31:0]);
          cleared = 1'b1;
        end
        presented[p] = 1'b0;
      end
    if (cleared)
      tiles_dropped += tiles_now;
    model.commit(cycle, cleared);
  endfunction

  // Cycle step
  task automatic step();
    drive_inputs();
    #(PERIOD_NS * 0.5);
    sample_cycle();
    @(posedge clk);
    #(PERIOD_NS * 0.25);
    cycle++;
    if (cycle % 500 == 0)
      $display("power-down: cycle %0d (%s), %0d tiles, %0d answers checked, %0d failures",
               cycle, phase, tiles_accepted, queries_checked, errors);
  endtask

  task automatic run(int count);
    repeat (count)
      step();
  endtask

  task automatic run_until_sent(int limit);
    int start;
    start = cycle;
    while (presented[0] || presented[1] || (waiting[0].size() > 0) || (waiting[1].size() > 0)) begin
      if (cycle - start > limit) begin
        fail($sformatf("packets still waiting after %0d cycles", limit));
        return;
      end
      step();
    end
  endtask

  task automatic wait_acknowledge(bit level, int limit, output int cycles);
    int start;
    start = cycle;
    while (pwr_ack !== level) begin
      if (cycle - start > limit) begin
        fail($sformatf("pwr_ack not %0d after %0d cycles", level, limit));
        break;
      end
      step();
    end
    cycles = cycle - start;
  endtask

  // Start the watch from what is known now
  function automatic void start_watch();
    read_top_flops(top_flops);
    for (int i = 0; i < TOP_FLOPS; i++)
      known_flops[i] = !$isunknown(top_flops[i]);
    for (int i = 0; i < 73; i++)
      known_outputs[i] = !$isunknown(outputs[i]);
    watching = 1'b1;
  endfunction

  function automatic int count_known(logic [TOP_FLOPS-1:0] mask);
    int count;
    count = 0;
    for (int i = 0; i < TOP_FLOPS; i++)
      count += (mask[i] === 1'b1);
    return count;
  endfunction

  // Slice outputs float while VDD_SW is off
  task automatic float_slice_outputs();
    force dut.u_slice0.upd_credit = 1'bx;
    force dut.u_slice0.upd_valid = 1'bx;
    force dut.u_slice0.upd_addr = 'x;
    force dut.u_slice0.upd_bound = 'x;
    force dut.u_slice0.scan_out = 'x;
    force dut.u_slice1.upd_credit = 1'bx;
    force dut.u_slice1.upd_valid = 1'bx;
    force dut.u_slice1.upd_addr = 'x;
    force dut.u_slice1.upd_bound = 'x;
    force dut.u_slice1.scan_out = 'x;
    force dut.u_slice2.upd_credit = 1'bx;
    force dut.u_slice2.upd_valid = 1'bx;
    force dut.u_slice2.upd_addr = 'x;
    force dut.u_slice2.upd_bound = 'x;
    force dut.u_slice2.scan_out = 'x;
    force dut.u_slice3.upd_credit = 1'bx;
    force dut.u_slice3.upd_valid = 1'bx;
    force dut.u_slice3.upd_addr = 'x;
    force dut.u_slice3.upd_bound = 'x;
    force dut.u_slice3.scan_out = 'x;
  endtask

  task automatic drive_slice_outputs();
    release dut.u_slice0.upd_credit;
    release dut.u_slice0.upd_valid;
    release dut.u_slice0.upd_addr;
    release dut.u_slice0.upd_bound;
    release dut.u_slice0.scan_out;
    release dut.u_slice1.upd_credit;
    release dut.u_slice1.upd_valid;
    release dut.u_slice1.upd_addr;
    release dut.u_slice1.upd_bound;
    release dut.u_slice1.scan_out;
    release dut.u_slice2.upd_credit;
    release dut.u_slice2.upd_valid;
    release dut.u_slice2.upd_addr;
    release dut.u_slice2.upd_bound;
    release dut.u_slice2.scan_out;
    release dut.u_slice3.upd_credit;
    release dut.u_slice3.upd_valid;
    release dut.u_slice3.upd_addr;
    release dut.u_slice3.upd_bound;
    release dut.u_slice3.scan_out;
  endtask

  // Take VDD_SW away
  task automatic remove_supply(bit upset);
    int unknown_slice_flops;
    float_slice_outputs();
    unpower_slices();
    if (upset)
      upset_watched_flop();
    unknown_slice_flops = count_unknown_slice_flops();
    report_step(request_cycle, "r", "VDD_SW off, slice outputs forced unknown");
    $display("power-down: VDD_SW off, %0d of %0d slice flops and every bank word unknown", unknown_slice_flops,
             4 * SLICE_FLOPS);
    if (unknown_slice_flops != 4 * SLICE_FLOPS)
      fail("the slice flops did not all go unknown");
    if (slice_valid_outside !== 4'bxxxx)
      fail($sformatf("the forced slice outputs do not reach the top, upd_valid outside is %b", slice_valid_outside));
  endtask

  // Restore VDD_SW
  // The slice state stays unknown until reset and the refill write it.
  task automatic restore_supply();
    drive_slice_outputs();
    model.refill();
    report_step(request_cycle, "r", "VDD_SW on, slice outputs driven again");
  endtask

  // Pick a random tile of one slice
  function automatic int slice_tile(int slice);
    int tile;
    do
      tile = rng.below(TILES);
    while (slice_of_tile(tile) != slice);
    return tile;
  endfunction

  // Kind of the next packet that a port presents, or -1
  function automatic int next_kind(int port);
    bit [543:0] packet;
    if (presented[port])
      packet = presented_packet[port];
    else if (waiting[port].size() > 0)
      packet = waiting[port][0];
    else
      return -1;
    return int'(packet[543:542]);
  endfunction

  // Raise pwr_req for the cycle that accepts the next packet of a kind on one port
  // The footprint ready comes from registers, so it is known before the cycle's inputs are driven.
  task automatic request_with(int port, bit [1:0] kind);
    int start;
    start = cycle;
    while (!((next_kind(port) == int'(kind)) && (ready_of(port) === 1'b1))) begin
      if (cycle - start > ACK_LIMIT) begin
        fail($sformatf("fp%0d did not take its packet of kind %0d within %0d cycles", port, kind, ACK_LIMIT));
        break;
      end
      step();
    end
    pwr_req = 1'b1;
  endtask

  // Power down with pwr_req raised, cycle the supply and power up again
  // Tiles not yet presented are withdrawn.
  task automatic supply_cycle();
    int cycles;
    wait_acknowledge(1'b1, ACK_LIMIT, cycles);
    $display("power-down: %s, pwr_ack high %0d cycles after pwr_req, %0d tiles held back", sequence_name, cycles,
             waiting[0].size() + waiting[1].size() + presented[0] + presented[1]);
    waiting[0].delete();
    waiting[1].delete();
    remove_supply(1'b0);
    run(OFF_CYCLES);
    restore_supply();
    run(4);
    pwr_req = 1'b0;
    wait_acknowledge(1'b0, WAKE_LIMIT, cycles);
    $display("power-down: %s, pwr_ack low %0d cycles after pwr_req fell", sequence_name, cycles);
    run_until_sent(200);
  endtask

  initial begin
    int cycles;
    inject_x = $test$plusargs("inject_x");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    model = new();
    rng = new(seed);
    $display("power-down: %0d always-on flops and %0d slice flops watched, seed %0d%s", TOP_FLOPS, 4 * SLICE_FLOPS,
             seed, inject_x ? ", with an always-on flop upset" : "");

    // Reset with the slices on
    model.reset(cycle);
    run(RESET_CYCLES);
    find_port_flops();
    rst_n = 1'b1;
    run(3);
    judging = 1'b1;
    phase = "start";
    while (fp0_ready !== 1'b1) begin
      if (cycle > 64 + RESET_CYCLES + 60) begin
        fail("ports not ready after reset");
        break;
      end
      step();
    end
    $display("power-down: ports ready at cycle %0d", cycle);
    tallying = 1'b1;

    // Clear and fill every tile
    phase = "traffic";
    waiting[0].push_back(clear_packet(CLEAR_PAIR, 512'(rng.next())));
    run_until_sent(100);
    for (int tile = 0; tile < TILES; tile += 2) begin
      waiting[0].push_back(random_tile(tile));
      waiting[1].push_back(random_tile(tile + 1));
    end
    for (int k = 0; k < 400; k++)
      waiting[k % 2].push_back(random_tile(rng.below(TILES)));
    run_until_sent(4000);
    $display("power-down: %0d tiles merged before power-down, cycle %0d", tiles_accepted, cycle);

    // Request power-down with tiles still arriving
    for (int k = 0; k < 40; k++)
      waiting[k % 2].push_back(random_tile(rng.below(TILES)));
    run(6);
    start_watch();
    $display("power-down: watch starts with %0d of %0d always-on flops known", count_known(known_flops), TOP_FLOPS);
    phase = "drain";
    pwr_req = 1'b1;
    wait_acknowledge(1'b1, ACK_LIMIT, cycles);
    $display("power-down: pwr_ack high %0d cycles after pwr_req, %0d tiles held back", cycles,
             waiting[0].size() + waiting[1].size() + presented[0] + presented[1]);

    // Take VDD_SW away
    phase = "off";
    remove_supply(inject_x);
    run(OFF_CYCLES);

    // Restore VDD_SW and power up
    phase = "wake";
    restore_supply();
    run(4);
    pwr_req = 1'b0;
    wait_acknowledge(1'b0, WAKE_LIMIT, cycles);
    $display("power-down: pwr_ack low %0d cycles after pwr_req fell, %0d slice flops still unknown", cycles,
             count_unknown_slice_flops());
    phase = "refilled";
    run_until_sent(200);

    // Power down under full footprint traffic
    // Both ports offer a tile every cycle. A stream into one slice keeps its queue full, and its drain
    // repeats every four cycles, so the request moves on by one cycle in each of four trials. A row-major
    // stream takes two tiles every cycle.
    for (int trial = 0; trial < WORST_TRIALS; trial++) begin
      bit one_slice;
      int first;
      int accepted_before;
      one_slice = (trial < 4);
      sequence_name = $sformatf("worst case %0d (%s)", trial + 1, one_slice ? "one-slice stream" : "row-major stream");
      phase = sequence_name;
      run(8);
      first = 32 * rng.below(32);
      for (int k = 0; k < STREAM_TILES; k++)
        for (int p = 0; p < 2; p++)
          waiting[p].push_back(random_tile(one_slice ? slice_tile(0) : (first + 2 * k + p) % TILES));
      accepted_before = tiles_accepted;
      run(STREAM_CYCLES + trial % 4);
      $display("power-down: %s, %0d tiles accepted in the %0d cycles before pwr_req", sequence_name,
               tiles_accepted - accepted_before, STREAM_CYCLES + trial % 4);
      pwr_req = 1'b1;
      supply_cycle();
    end

    // Power down in the drain cases of the interface specification
    // A CLEAR accepted with the request behind a one-slice stream on its own port or beside it on the
    // other port, a CLEAR alone, and the last updates of slices 0 and 1 in one cycle, so that one of them
    // waits in its level-2 holding register. The stream lengths and offsets give the longest drain on the RTL.
    // A tile alone, and two tiles into idle slices 0 and 1 whose updates meet at their update port, follow.
    // Last comes a tile on fp0 beside a CLEAR on fp1, which the top drops at its port.
    for (int trial = 0; trial < 7; trial++) begin
      int accepted_before;
      run(8);
      drain_expected = -1;
      case (trial)
        0: begin
          sequence_name = "drain case, CLEAR behind a one-slice stream on fp1";
          for (int k = 0; k < 6; k++)
            waiting[1].push_back(random_tile(slice_tile(0)));
          waiting[1].push_back(clear_packet(CLEAR_PAIR, 512'(rng.next())));
          request_with(1, KIND_CLEAR);
        end
        1: begin
          sequence_name = "drain case, CLEAR on fp0 beside a one-slice stream on fp1";
          for (int k = 0; k < 16; k++)
            waiting[1].push_back(random_tile(slice_tile(0)));
          run(9);
          waiting[0].push_back(clear_packet(CLEAR_PAIR, 512'(rng.next())));
          request_with(0, KIND_CLEAR);
        end
        2: begin
          sequence_name = "drain case, CLEAR alone";
          run(16);
          waiting[0].push_back(clear_packet(CLEAR_PAIR, 512'(rng.next())));
          drain_expected = 2;
          request_with(0, KIND_CLEAR);
        end
        3: begin
          sequence_name = "drain case, last updates of slices 0 and 1 in one cycle";
          for (int k = 0; k < 16; k++) begin
            waiting[0].push_back(random_tile(slice_tile(0)));
            waiting[1].push_back(random_tile(slice_tile(1)));
          end
          run(12);
          pwr_req = 1'b1;
        end
        4: begin
          sequence_name = "drain case, tile alone";
          run(16);
          waiting[1].push_back(random_tile(slice_tile(3)));
          drain_expected = 9;
          request_with(1, KIND_TILE);
        end
        6: begin
          sequence_name = "drain case, tile dropped beside a CLEAR";
          run(16);
          accepted_before = tiles_dropped;
          waiting[0].push_back(random_tile(slice_tile(2)));
          waiting[1].push_back(clear_packet(CLEAR_PAIR, 512'(rng.next())));
          drain_expected = 2;
          pwr_req = 1'b1;
          step();
          if (tiles_dropped - accepted_before != 1)
            fail($sformatf("%s: the tile and the CLEAR were not both accepted in r", sequence_name));
        end
        default: begin
          sequence_name = "drain case, tiles into idle slices 0 and 1 accepted together";
          run(16);
          accepted_before = tiles_accepted;
          waiting[0].push_back(random_tile(slice_tile(0)));
          waiting[1].push_back(random_tile(slice_tile(1)));
          pwr_req = 1'b1;
          step();
          if (tiles_accepted - accepted_before != 2)
            fail($sformatf("%s: %0d of 2 tiles accepted in r", sequence_name, tiles_accepted - accepted_before));
        end
      endcase
      phase = sequence_name;
      supply_cycle();
    end
    drain_expected = -1;
    sequence_name = "after the power-ups";

    // Merge onto the refilled leaf
    phase = "refilled";
    for (int tile = 0; tile < TILES; tile += 2) begin
      waiting[0].push_back(probe_tile(tile));
      waiting[1].push_back(probe_tile(tile + 1));
    end
    run_until_sent(4000);
    for (int k = 0; k < 300; k++)
      waiting[k % 2].push_back(random_tile(rng.below(TILES)));
    run_until_sent(4000);

    // Read every tile, block and the bin when quiet
    phase = "sweep";
    queries_on = 1'b0;
    run(QUIET_CYCLES);
    exact_queries = 1'b1;
    for (int tile = 0; tile < TILES; tile++)
      sweep.push_back(tile);
    for (int block = 0; block < BLOCKS; block++)
      sweep.push_back(1024 + block);
    sweep.push_back(2048);
    while (sweep.size() > 0)
      step();
    run(8);

    // Sum up the power sequences
    if (going_down || powered_off || coming_up)
      fail("a power sequence did not finish");
    report_phases();
    $display("power-down: longest drain d = r+%0d with pwr_ack high at r+%0d, in %s; the specification gives at most r+%0d",
             longest_drain, longest_acknowledge, longest_name, DRAIN_LIMIT);
    $display("power-down: differences from the interface specification's power sequence: %0d", spec_differences);

    $display("power-down: %0d tiles, %0d answers checked, %0d cycles with an output unknown, %0d with a flop unknown",
             tiles_accepted, queries_checked, unknown_output_cycles, unknown_flop_cycles);
    if (errors == 0)
      $display("power-down: PASS, nothing always-on went unknown and the refilled leaf matches the model");
    else
      $error("power-down: FAIL, %0d failures", errors);
    $finish;
  end

endmodule
