// Link storage probes

module links_check (
  input  logic            clk,
  input  logic            scan_clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            fp0_valid,
  input  logic [543:0]    fp0_data,
  input  logic            fp1_valid,
  input  logic [543:0]    fp1_data,
  input  logic            qry_valid,
  input  logic [1:0]      qry_level,
  input  logic [9:0]      qry_index,
  input  logic            pwr_req,
  output logic            pwr_ack,
  output logic            reset,
  output logic [3:0]      lemmas_hold,
  output logic [3:0]      slices_on,
  output logic [3:0]      waiting,
  output logic [3:0]      second,
  output logic [3:0]      port_reused,
  output logic [3:0]      refill_held,
  output logic [3:0]      beat_valid,
  output logic [3:0][1:0] beat_kind,
  output logic [3:0][2:0] credits,
  output logic [3:0][3:0] outstanding,
  output logic [3:0]      return_held
);

  logic [33:0] scan_out;
  logic        fp0_ready;
  logic        fp1_ready;
  logic        qry_ready;
  logic        res_valid;
  logic [1:0]  res_level;
  logic [31:0] res_bound;

  hiz_top dut (
    .clk       (clk),
    .scan_clk  (scan_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .scan_in   (34'd0),
    .scan_out  (scan_out),
    .fp0_valid (fp0_valid),
    .fp0_ready (fp0_ready),
    .fp0_data  (fp0_data),
    .fp1_valid (fp1_valid),
    .fp1_ready (fp1_ready),
    .fp1_data  (fp1_data),
    .qry_valid (qry_valid),
    .qry_ready (qry_ready),
    .qry_level (qry_level),
    .qry_index (qry_index),
    .res_valid (res_valid),
    .res_level (res_level),
    .res_bound (res_bound),
    .pwr_req   (pwr_req),
    .pwr_ack   (pwr_ack)
  );

  assign reset = dut.reset;

  // Probe each slice's pipeline at the slice's own nets
  // The input queue is read at its ports alone, so the probes hold for a queue of any depth that keeps at most
  // one packet, which the lemmas then check.
  logic [3:0] slice_beat_tile;
  logic [3:0] slice_beat_clear;
  logic [3:0] slice_beat_any;
  logic [3:0] slice_held;
  logic [3:0] slice_head_clear;
  logic [3:0] slice_merge_valid;
  logic [3:0] slice_write_valid;
  logic [3:0] slice_partial_valid;
  logic [3:0] slice_upd_valid;

`define PROBE_SLICE(s, name) \
  assign slice_beat_tile[s] = dut.name.beat_valid && (dut.name.beat_kind == 2'd0); \
  assign slice_beat_clear[s] = dut.name.beat_valid && (dut.name.beat_kind == 2'd1); \
  assign slice_beat_any[s] = dut.name.beat_valid; \
  assign slice_held[s] = dut.name.head_valid; \
  assign slice_head_clear[s] = dut.name.head_clear; \
  assign slice_merge_valid[s] = dut.name.merge_valid; \
  assign slice_write_valid[s] = dut.name.write_valid; \
  assign slice_partial_valid[s] = dut.name.u_reduce.partial_valid; \
  assign slice_upd_valid[s] = dut.name.upd_valid;

  `PROBE_SLICE(0, u_slice0)
  `PROBE_SLICE(1, u_slice1)
  `PROBE_SLICE(2, u_slice2)
  `PROBE_SLICE(3, u_slice3)

  // Name the power states
  // The numbers follow the order of the power control's state type, from off (0) to slice reset (9).
  logic [3:0] power_state;
  logic       powered;
  logic       slices_closing;
  logic       slices_waking;
  logic       ports_in_use;

  assign power_state = dut.u_power.state;
  assign powered = (power_state >= 4'd2) && (power_state <= 4'd6);
  assign slices_closing = (power_state >= 4'd7) && (power_state <= 4'd9);
  assign slices_waking = (power_state == 4'd1) && (dut.u_power.count != 9'd0);
  assign ports_in_use = (power_state == 4'd5) || (power_state == 4'd6);

  // Tie the slice clock, reset and clamps to the power state
  logic [3:0] gate_latched;
  logic       power_consistent;

  for (genvar s = 0; s < 4; s++) begin : g_latch
    assign gate_latched[s] = dut.g_gate[s].u_gate.u_gate.enable_latched;
  end

  assign power_consistent = (power_state <= 4'd9)
    && (dut.u_power.slice_clock_enable == ((power_state >= 4'd1) && (power_state <= 4'd7)))
    && (dut.u_power.slice_reset == ((power_state <= 4'd1) || (power_state == 4'd9)))
    && (dut.u_power.clamp_closed == !powered)
    && ((power_state != 4'd1) || (dut.u_power.count <= 9'd7))
    && ((power_state != 4'd3) || (dut.u_power.count <= 9'd256))
    && (!((power_state >= 4'd2) && (power_state <= 4'd7)) || (&gate_latched))
    && (!((power_state == 4'd0) || (power_state == 4'd9)) || !(|gate_latched))
    && (!slices_waking || (&gate_latched));

  // Tie each link's credits and outstanding tiles to the packets in its slice
  // The drain ends without waiting for credits, so only the tiles must be gone once the clamps close.
  for (genvar s = 0; s < 4; s++) begin : g_lemma
    logic       link_tile;
    logic       link_clear;
    logic [3:0] in_flight;
    logic [3:0] tiles_ahead;
    logic       slice_quiet;
    logic       link_quiet;
    logic       tiles_quiet;

    assign link_tile = dut.g_link[s].u_link.pkt_valid && (dut.g_link[s].u_link.link_kind == 2'd0);
    assign link_clear = dut.g_link[s].u_link.pkt_valid && (dut.g_link[s].u_link.link_kind == 2'd1);
    assign in_flight = 4'(link_tile) + 4'(link_clear) + 4'(slice_beat_tile[s]) + 4'(slice_beat_clear[s])
      + 4'(slice_held[s]) + 4'(dut.slice_credit[s]) + 4'(dut.g_link[s].u_link.credit_return_held);
    assign tiles_ahead = 4'(link_tile) + 4'(slice_beat_tile[s]) + 4'(slice_held[s] && !slice_head_clear[s])
      + 4'(slice_merge_valid[s]) + 4'(slice_write_valid[s]) + 4'(slice_partial_valid[s]) + 4'(slice_upd_valid[s])
      + 4'(dut.update_valid[s]);
    assign slice_quiet = !slice_beat_any[s] && !slice_held[s] && !dut.slice_credit[s] && !slice_merge_valid[s]
      && !slice_write_valid[s] && !slice_partial_valid[s] && !slice_upd_valid[s];
    assign link_quiet = !dut.g_link[s].u_link.pkt_valid && !dut.buffer_waiting[s] && !dut.buffer_second[s]
      && !dut.g_link[s].u_link.credit_return_held && (dut.g_link[s].u_link.credits == 3'd4)
      && (dut.g_link[s].u_link.outstanding == 4'd0) && !dut.update_valid[s];
    assign tiles_quiet = (tiles_ahead == 4'd0) && !dut.buffer_waiting[s] && !dut.buffer_second[s]
      && (dut.g_link[s].u_link.outstanding == 4'd0);

    assign lemmas_hold[s] = power_consistent
      && (!powered || ((4'(dut.g_link[s].u_link.credits) + in_flight) == 4'd4))
      && (!powered || (dut.g_link[s].u_link.outstanding == tiles_ahead))
      && (!powered || dut.credit_ready[s])
      && (ports_in_use || (!dut.buffer_waiting[s] && !dut.buffer_second[s] && !(|dut.port_valid)))
      && (powered || slices_closing || link_quiet)
      && (!slices_closing || tiles_quiet)
      && (!slices_waking || slice_quiet);
  end

  // Remember the port that each link took its tile from
  logic [3:0] last_source;

  always_ff @(posedge dut.clock) begin
    last_source <= dut.enter_source;
  end

  // Probe every register of each link
  // A port register that holds a valid packet in the cycle after its tile entered the buffer has taken the
  // next packet, so only the buffer still holds the waiting tile.
  for (genvar s = 0; s < 4; s++) begin : g_link
    assign slices_on[s] = powered;
    assign waiting[s] = dut.buffer_waiting[s];
    assign second[s] = dut.buffer_second[s];
    assign port_reused[s] = dut.buffer_waiting[s] && dut.port_valid[last_source[s]];
    assign refill_held[s] = dut.g_link[s].u_link.refill_first;
    assign beat_valid[s] = dut.g_link[s].u_link.pkt_valid;
    assign beat_kind[s] = dut.g_link[s].u_link.link_kind;
    assign credits[s] = dut.g_link[s].u_link.credits;
    assign outstanding[s] = dut.g_link[s].u_link.outstanding;
    assign return_held[s] = dut.g_link[s].u_link.credit_return_held;
  end

endmodule
