// Hierarchical-Z updater top level

module hiz_top (
  input  logic         clk,
  input  logic         scan_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [33:0]  scan_in,
  output logic [33:0]  scan_out,
  input  logic         fp0_valid,
  output logic         fp0_ready,
  input  logic [543:0] fp0_data,
  input  logic         fp1_valid,
  output logic         fp1_ready,
  input  logic [543:0] fp1_data,
  input  logic         qry_valid,
  output logic         qry_ready,
  input  logic [1:0]   qry_level,
  input  logic [9:0]   qry_index,
  output logic         res_valid,
  output logic [1:0]   res_level,
  output logic [31:0]  res_bound,
  input  logic         pwr_req,
  output logic         pwr_ack
);

  localparam int CLAMPED = 48;

  logic                    clock;
  logic                    reset_n;
  logic                    reset;

  logic [1:0]              port_ready;
  logic [1:0]              port_leave;
  logic [1:0]              port_tile;
  logic [1:0]              port_valid;
  logic [1:0][1:0]         port_kind;
  logic [1:0][9:0]         port_index;
  logic [1:0][15:0]        port_mask;
  logic [1:0][511:0]       port_quads;
  logic [1:0][31:0]        port_pair;

  logic [3:0]              start;
  logic [3:0]              start_tile;
  logic [3:0][1:0]         start_source;
  logic [3:0]              enter;
  logic [3:0]              enter_source;
  logic                    clear_go;
  logic                    clear_source;
  logic                    clear_ready;
  logic                    drained;
  logic [31:0]             clear_pair;

  logic [3:0]              buffer_waiting;
  logic [3:0]              buffer_second;
  logic [3:0]              credit_ready;
  logic [3:0]              link_idle;
  logic [3:0]              link_empty;
  logic [3:0]              pkt_valid;
  logic [3:0][281:0]       pkt_data;

  logic                    ports_open_next;
  logic [1:0]              fp_valid;
  logic [1:0][1:0]         fp_kind;
  logic [1:0][9:0]         fp_index;
  logic                    clamp_closed;
  logic                    slice_clock_enable;
  logic                    slice_reset;
  logic                    slice_rst_n;
  logic                    slice_enable;
  logic                    clamp_transparent;
  logic                    refill_read;
  logic [6:0]              refill_word;
  logic                    refill_first;
  logic                    refill_second;
  logic [7:0]              refill_address;
  logic [3:0][31:0]        refill_low;
  logic [3:0][31:0]        refill_high;

  logic [3:0]              slice_clock;
  logic [3:0]              slice_credit;
  logic [3:0]              slice_valid;
  logic [3:0][7:0]         slice_address;
  logic [3:0][31:0]        slice_bound;
  logic [3:0][5:0]         slice_scan_out;
  logic [3:0][CLAMPED-1:0] slice_outputs;
  logic [3:0][CLAMPED-1:0] clamped_outputs;
  logic [3:0]              clamped_credit;
  logic [3:0]              clamped_valid;
  logic [3:0][7:0]         clamped_address;
  logic [3:0][31:0]        clamped_bound;
  logic [3:0][5:0]         clamped_scan_out;

  logic [3:0]              update_valid;
  logic [3:0][7:0]         update_address;
  logic [3:0][31:0]        update_bound;

  logic [31:0][31:0]       blocks;
  logic [31:0]             bin;
  logic [1:0]              hold_after;

  logic                    query_read;
  logic [1:0]              query_slice;
  logic [6:0]              query_word;
  logic                    query_half;
  logic [3:0][63:0]        read_data;
  logic [3:0][1:0]         read_cleared;

  logic [9:0]              unused_scan_in;

  // Select the clock and synchronize the reset
  hiz_clock_mux u_clock_mux (
    .primary_clock (clk),
    .test_clock    (scan_clk),
    .test_select   (scan_en),
    .clock         (clock)
  );

  hiz_reset_sync u_reset_sync (
    .clock       (clock),
    .reset_in_n  (rst_n),
    .reset_out_n (reset_n)
  );

  assign reset = !reset_n;

  // Register both footprint ports
  hiz_port_register u_port0 (
    .clock      (clock),
    .reset      (reset),
    .scan_en    (scan_en),
    .ready      (port_ready[0]),
    .leave      (port_leave[0]),
    .port_valid (fp0_valid),
    .port_data  (fp0_data),
    .valid      (port_valid[0]),
    .kind       (port_kind[0]),
    .index      (port_index[0]),
    .mask       (port_mask[0]),
    .quads      (port_quads[0])
  );

  hiz_port_register u_port1 (
    .clock      (clock),
    .reset      (reset),
    .scan_en    (scan_en),
    .ready      (port_ready[1]),
    .leave      (port_leave[1]),
    .port_valid (fp1_valid),
    .port_data  (fp1_data),
    .valid      (port_valid[1]),
    .kind       (port_kind[1]),
    .index      (port_index[1]),
    .mask       (port_mask[1]),
    .quads      (port_quads[1])
  );

  assign fp_valid = {fp1_valid, fp0_valid};
  assign fp_kind = {fp1_data[543:542], fp0_data[543:542]};
  assign fp_index = {fp1_data[537:528], fp0_data[537:528]};
  assign fp0_ready = port_ready[0];
  assign fp1_ready = port_ready[1];
  assign port_pair[0] = port_quads[0][31:0];
  assign port_pair[1] = port_quads[1][31:0];

  // Route packets to the links
  hiz_crossbar u_crossbar (
    .clock           (clock),
    .reset           (reset),
    .ports_open_next (ports_open_next),
    .clear_ready     (clear_ready),
    .fp_valid        (fp_valid),
    .fp_kind         (fp_kind),
    .fp_index        (fp_index),
    .port_valid      (port_valid),
    .port_kind       (port_kind),
    .port_index      (port_index),
    .buffer_waiting  (buffer_waiting),
    .buffer_second   (buffer_second),
    .credit_ready    (credit_ready),
    .port_ready      (port_ready),
    .port_leave      (port_leave),
    .port_tile       (port_tile),
    .start           (start),
    .start_tile      (start_tile),
    .start_source    (start_source),
    .enter           (enter),
    .enter_source    (enter_source),
    .clear_go        (clear_go),
    .clear_source    (clear_source)
  );

  hiz_clear_barrier u_clear_barrier (
    .clock        (clock),
    .reset        (reset),
    .port_valid   (port_valid),
    .port_tile    (port_tile),
    .port_pair    (port_pair),
    .link_idle    (link_idle),
    .link_empty   (link_empty),
    .hold_after   (hold_after),
    .clear_go     (clear_go),
    .clear_source (clear_source),
    .clear_ready  (clear_ready),
    .drained      (drained),
    .clear_pair   (clear_pair)
  );

  // Form the refill bounds
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      refill_low[s] = read_cleared[s][0] ? clear_pair : read_data[s][31:0];
      refill_high[s] = read_cleared[s][1] ? clear_pair : read_data[s][63:32];
    end
  end

  // Serialize each link
  for (genvar s = 0; s < 4; s++) begin : g_link
    hiz_link u_link (
      .clock          (clock),
      .reset          (reset),
      .slice_reset    (slice_reset),
      .port_kind      (port_kind),
      .port_index     (port_index),
      .port_mask      (port_mask),
      .port_quads     (port_quads),
      .start          (start[s]),
      .start_tile     (start_tile[s]),
      .start_source   (start_source[s]),
      .enter          (enter[s]),
      .enter_source   (enter_source[s]),
      .refill_first   (refill_first),
      .refill_second  (refill_second),
      .refill_address (refill_address),
      .refill_low     (refill_low[s]),
      .refill_high    (refill_high[s]),
      .credit_return  (clamped_credit[s]),
      .update_arrived (update_valid[s]),
      .buffer_waiting (buffer_waiting[s]),
      .buffer_second  (buffer_second[s]),
      .credit_ready   (credit_ready[s]),
      .link_idle      (link_idle[s]),
      .link_empty     (link_empty[s]),
      .pkt_valid      (pkt_valid[s]),
      .pkt_data       (pkt_data[s])
    );
  end

  // Sequence slice power
  hiz_power u_power (
    .clock              (clock),
    .reset              (reset),
    .pwr_req            (pwr_req),
    .pwr_ack            (pwr_ack),
    .drained            (drained),
    .ports_open_next    (ports_open_next),
    .clamp_closed       (clamp_closed),
    .slice_clock_enable (slice_clock_enable),
    .slice_reset        (slice_reset),
    .refill_read        (refill_read),
    .refill_word        (refill_word),
    .refill_first       (refill_first),
    .refill_second      (refill_second),
    .refill_address     (refill_address)
  );

  // Hold the slices off from the moment reset is asserted
  // Scan shift releases the slice reset and the clamps.
  assign slice_rst_n = (reset_n && !slice_reset) || scan_en;
  assign clamp_transparent = (reset_n && !clamp_closed) || scan_en;
  assign slice_enable = reset_n && slice_clock_enable;

  // Gate each slice clock
  for (genvar s = 0; s < 4; s++) begin : g_gate
    hiz_clock_gate u_gate (
      .clock       (clock),
      .enable      (slice_enable),
      .test_enable (scan_en),
      .gated_clock (slice_clock[s])
    );
  end

  // Place the slices
  hiz_slice u_slice0 (
    .clk        (slice_clock[0]),
    .rst_n      (slice_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:10]),
    .scan_out   (slice_scan_out[0]),
    .pkt_valid  (pkt_valid[0]),
    .pkt_data   (pkt_data[0]),
    .upd_credit (slice_credit[0]),
    .upd_valid  (slice_valid[0]),
    .upd_addr   (slice_address[0]),
    .upd_bound  (slice_bound[0])
  );

  hiz_slice u_slice1 (
    .clk        (slice_clock[1]),
    .rst_n      (slice_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[21:16]),
    .scan_out   (slice_scan_out[1]),
    .pkt_valid  (pkt_valid[1]),
    .pkt_data   (pkt_data[1]),
    .upd_credit (slice_credit[1]),
    .upd_valid  (slice_valid[1]),
    .upd_addr   (slice_address[1]),
    .upd_bound  (slice_bound[1])
  );

  hiz_slice u_slice2 (
    .clk        (slice_clock[2]),
    .rst_n      (slice_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[27:22]),
    .scan_out   (slice_scan_out[2]),
    .pkt_valid  (pkt_valid[2]),
    .pkt_data   (pkt_data[2]),
    .upd_credit (slice_credit[2]),
    .upd_valid  (slice_valid[2]),
    .upd_addr   (slice_address[2]),
    .upd_bound  (slice_bound[2])
  );

  hiz_slice u_slice3 (
    .clk        (slice_clock[3]),
    .rst_n      (slice_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[33:28]),
    .scan_out   (slice_scan_out[3]),
    .pkt_valid  (pkt_valid[3]),
    .pkt_data   (pkt_data[3]),
    .upd_credit (slice_credit[3]),
    .upd_valid  (slice_valid[3]),
    .upd_addr   (slice_address[3]),
    .upd_bound  (slice_bound[3])
  );

  // Clamp every slice output
  for (genvar s = 0; s < 4; s++) begin : g_clamp
    assign slice_outputs[s] = {slice_scan_out[s], slice_bound[s], slice_address[s], slice_valid[s], slice_credit[s]};

    hiz_clamp #(
      .WIDTH (CLAMPED)
    ) u_clamp (
      .transparent (clamp_transparent),
      .data_in     (slice_outputs[s]),
      .data_out    (clamped_outputs[s])
    );

    assign clamped_credit[s] = clamped_outputs[s][0];
    assign clamped_valid[s] = clamped_outputs[s][1];
    assign clamped_address[s] = clamped_outputs[s][9:2];
    assign clamped_bound[s] = clamped_outputs[s][41:10];
    assign clamped_scan_out[s] = clamped_outputs[s][47:42];
  end

  // Register slice updates
  always_ff @(posedge clock) begin
    if (reset) begin
      update_valid <= 4'd0;
    end else begin
      update_valid <= clamped_valid;
    end
  end

  always_ff @(posedge clock) begin
    for (int s = 0; s < 4; s++) begin
      if (clamped_valid[s]) begin
        update_address[s] <= clamped_address[s];
        update_bound[s] <= clamped_bound[s];
      end
    end
  end

  // Keep levels 1 and 2
  hiz_level1 u_level1 (
    .clock          (clock),
    .test_enable    (scan_en),
    .reset          (reset),
    .clear          (clear_go),
    .update_valid   (update_valid),
    .update_address (update_address),
    .update_bound   (update_bound),
    .query_read     (query_read),
    .query_slice    (query_slice),
    .query_word     (query_word),
    .query_half     (query_half),
    .refill_read    (refill_read),
    .refill_word    (refill_word),
    .read_data      (read_data),
    .read_cleared   (read_cleared)
  );

  hiz_level2 u_level2 (
    .clock          (clock),
    .reset          (reset),
    .clear          (clear_go),
    .clear_pair     (clear_source ? port_pair[1] : port_pair[0]),
    .update_valid   (update_valid),
    .update_address (update_address),
    .update_bound   (update_bound),
    .blocks         (blocks),
    .bin            (bin),
    .hold_after     (hold_after)
  );

  // Answer queries
  hiz_query u_query (
    .clock          (clock),
    .reset          (reset),
    .qry_valid      (qry_valid),
    .qry_level      (qry_level),
    .qry_index      (qry_index),
    .qry_ready      (qry_ready),
    .res_valid      (res_valid),
    .res_level      (res_level),
    .res_bound      (res_bound),
    .update_valid   (update_valid),
    .update_address (update_address),
    .update_bound   (update_bound),
    .blocks         (blocks),
    .bin            (bin),
    .clear_pair     (clear_pair),
    .refill_read    (refill_read),
    .read_data      (read_data),
    .read_cleared   (read_cleared),
    .query_read     (query_read),
    .query_slice    (query_slice),
    .query_word     (query_word),
    .query_half     (query_half)
  );

  // Gate the scan outputs
  // The top's own chains 0 to 9 are stitched by the flow onto the low inputs of this gate.
  hiz_clamp #(
    .WIDTH (34)
  ) u_scan_gate (
    .transparent (scan_en),
    .data_in     ({clamped_scan_out[3], clamped_scan_out[2], clamped_scan_out[1], clamped_scan_out[0], 10'd0}),
    .data_out    (scan_out)
  );

  assign unused_scan_in = scan_in[9:0];

endmodule
