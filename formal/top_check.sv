// Top probes and mutant shadows

module top_check (
  input  logic         clk,
  input  logic         scan_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         fp0_valid,
  input  logic [543:0] fp0_data,
  input  logic         fp1_valid,
  input  logic [543:0] fp1_data,
  input  logic         qry_valid,
  input  logic [1:0]   qry_level,
  input  logic [9:0]   qry_index,
  input  logic         pwr_req,
  output logic         pwr_ack,
  output logic         slice_clock,
  output logic         slice_rst_n,
  output logic         clamp_transparent,
  output logic         reset,
  output logic [3:0]   tile_waits,
  output logic [3:0]   credit_ready,
  output logic         buffer_read,
  output logic         buffer_alike,
  output logic         address_used,
  output logic         address_alike,
  output logic [3:0]   reached,
  output logic [3:0]   lemmas_hold,
  output logic         empty_alike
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

  // Probe the slice reset, clock and clamps
  assign slice_clock = dut.slice_clock[2];
  assign slice_rst_n = dut.slice_rst_n;
  assign clamp_transparent = dut.clamp_transparent;
  assign reset = dut.reset;

  // Probe each link for a tile that could wait on a credit
  assign tile_waits = dut.buffer_waiting | dut.u_crossbar.accept;
  assign credit_ready = dut.credit_ready;

  // Follow link 1's buffer address as top mutant 1 loads it, in every cycle
  logic [7:0] shadow_buffer_address;

  always_ff @(posedge dut.clock) begin
    shadow_buffer_address <= dut.g_link[1].u_link.enter_source ? dut.g_link[1].u_link.port_address[1]
      : dut.g_link[1].u_link.port_address[0];
  end

  assign buffer_read = dut.start[1] && (dut.start_source[1] != 2'd1) && (dut.start_source[1] != 2'd2);
  assign buffer_alike = (shadow_buffer_address == dut.g_link[1].u_link.buffer_address);

  // Compare the clamped address bit of top mutant 11 where the update register loads it
  assign address_used = dut.clamped_valid[2];
  assign address_alike = (dut.clamped_address[2][2] == dut.slice_address[2][2]);

`ifdef CREDIT_LEMMAS
  // Probe each slice's pipeline
  logic [3:0]      slice_beat_tile;
  logic [3:0]      slice_beat_clear;
  logic [3:0]      slice_beat_any;
  logic [3:0][2:0] slice_count;
  logic [3:0]      slice_head_clear;
  logic [3:0]      slice_pointers_alike;
  logic [3:0]      slice_merge_valid;
  logic [3:0]      slice_write_valid;
  logic [3:0]      slice_partial_valid;
  logic [3:0]      slice_upd_valid;

`define PROBE_SLICE(s, name) \
  assign slice_beat_tile[s] = dut.name.beat_valid && (dut.name.beat_kind == 2'd0); \
  assign slice_beat_clear[s] = dut.name.beat_valid && (dut.name.beat_kind == 2'd1); \
  assign slice_beat_any[s] = dut.name.beat_valid; \
  assign slice_count[s] = dut.name.u_queue.count; \
  assign slice_head_clear[s] = dut.name.u_queue.head_clear; \
  assign slice_pointers_alike[s] = (2'(dut.name.u_queue.tail - dut.name.u_queue.head) == dut.name.u_queue.count[1:0]); \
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
  logic       slices_on;
  logic       slices_closing;
  logic       slices_waking;
  logic       ports_in_use;

  assign power_state = dut.u_power.state;
  assign slices_on = (power_state >= 4'd2) && (power_state <= 4'd6);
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
    && (dut.u_power.clamp_closed == !slices_on)
    && ((power_state != 4'd1) || (dut.u_power.count <= 9'd7))
    && ((power_state != 4'd3) || (dut.u_power.count <= 9'd256))
    && (!((power_state >= 4'd2) && (power_state <= 4'd7)) || (&gate_latched))
    && (!((power_state == 4'd0) || (power_state == 4'd9)) || !(|gate_latched))
    && (!slices_waking || (&gate_latched));

  // Tie each link's credits and outstanding tiles to the packets in its slice
  for (genvar s = 0; s < 4; s++) begin : g_lemma
    logic       link_tile;
    logic       link_clear;
    logic [3:0] in_flight;
    logic [3:0] tiles_ahead;
    logic       slice_quiet;
    logic       link_quiet;
    logic       tiles_quiet;
    logic       closing_quiet;

    assign link_tile = dut.g_link[s].u_link.pkt_valid && (dut.g_link[s].u_link.link_kind == 2'd0);
    assign link_clear = dut.g_link[s].u_link.pkt_valid && (dut.g_link[s].u_link.link_kind == 2'd1);
    assign in_flight = 4'(link_tile) + 4'(link_clear) + 4'(slice_beat_tile[s]) + 4'(slice_beat_clear[s])
      + 4'(slice_count[s]) + 4'(dut.slice_credit[s]) + 4'(dut.g_link[s].u_link.credit_return_held);
    assign tiles_ahead = 4'(link_tile) + 4'(slice_beat_tile[s]) + 4'((slice_count[s] != 3'd0) && !slice_head_clear[s])
      + 4'(slice_merge_valid[s]) + 4'(slice_write_valid[s]) + 4'(slice_partial_valid[s]) + 4'(slice_upd_valid[s])
      + 4'(dut.update_valid[s]);
    assign slice_quiet = !slice_beat_any[s] && (slice_count[s] == 3'd0) && !dut.slice_credit[s] && !slice_merge_valid[s]
      && !slice_write_valid[s] && !slice_partial_valid[s] && !slice_upd_valid[s];
    assign link_quiet = !dut.g_link[s].u_link.pkt_valid && !dut.buffer_waiting[s] && !dut.buffer_second[s]
      && !dut.g_link[s].u_link.credit_return_held && (dut.g_link[s].u_link.credits == 3'd4)
      && (dut.g_link[s].u_link.outstanding == 4'd0) && !dut.update_valid[s];
    assign tiles_quiet = (tiles_ahead == 4'd0) && !dut.buffer_waiting[s] && !dut.buffer_second[s]
      && (dut.g_link[s].u_link.outstanding == 4'd0);

    // Expect only the tiles to be gone when the drain ends, since the patched drain lets credits stay out
`ifdef CHECK_ECO
    assign closing_quiet = tiles_quiet;
`else
    assign closing_quiet = slice_quiet && link_quiet;
`endif

    assign lemmas_hold[s] = power_consistent
      && (!slices_on || ((4'(dut.g_link[s].u_link.credits) + in_flight) == 4'd4))
      && (!slices_on || (dut.g_link[s].u_link.outstanding == tiles_ahead))
      && (!slices_on || (slice_count[s] <= 3'd1))
      && (!slices_on || slice_pointers_alike[s])
      && (!slices_on || dut.credit_ready[s])
      && !(dut.buffer_waiting[s] && dut.buffer_second[s])
      && (ports_in_use || (!dut.buffer_waiting[s] && !dut.buffer_second[s] && !(|dut.port_valid)))
      && (slices_on || slices_closing || link_quiet)
      && (!slices_closing || closing_quiet)
      && (!slices_waking || slice_quiet);
  end
`else
  assign lemmas_hold = 4'b1111;
`endif

`ifdef CHECK_ECO
  // Follow link 2's link_empty without the buffer term, as the ECO mutant builds it
  assign empty_alike = dut.g_link[2].u_link.link_empty == (!dut.buffer_second[2]
    && (dut.g_link[2].u_link.outstanding == 4'(dut.update_valid[2])));
`else
  assign empty_alike = 1'b1;
`endif

  // Mark the events that a cover run must reach
  assign reached[0] = dut.update_valid[1];
  assign reached[1] = dut.clear_go;
  assign reached[2] = buffer_read;
  assign reached[3] = pwr_ack && !pwr_req;

endmodule
