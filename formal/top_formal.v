// Top proof harness

module top_formal (
  input         clk,
  input         scan_clk,
  input         rst_n,
  input         scan_en,
  input         fp0_valid,
  input [543:0] fp0_data,
  input         fp1_valid,
  input [543:0] fp1_data,
  input         qry_valid,
  input [1:0]   qry_level,
  input [9:0]   qry_index,
  input         pwr_req
);

  wire       pwr_ack;
  wire       slice_clock;
  wire       slice_rst_n;
  wire       clamp_transparent;
  wire       reset;
  wire [3:0] tile_waits;
  wire [3:0] credit_ready;
  wire       buffer_read;
  wire       buffer_alike;
  wire       address_used;
  wire       address_alike;
  wire [3:0] reached;
  wire [3:0] lemmas_hold;
  wire       empty_alike;

  top_check u_check (
    .clk               (clk),
    .scan_clk          (scan_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .fp0_valid         (fp0_valid),
    .fp0_data          (fp0_data),
    .fp1_valid         (fp1_valid),
    .fp1_data          (fp1_data),
    .qry_valid         (qry_valid),
    .qry_level         (qry_level),
    .qry_index         (qry_index),
    .pwr_req           (pwr_req),
    .pwr_ack           (pwr_ack),
    .slice_clock       (slice_clock),
    .slice_rst_n       (slice_rst_n),
    .clamp_transparent (clamp_transparent),
    .reset             (reset),
    .tile_waits        (tile_waits),
    .credit_ready      (credit_ready),
    .buffer_read       (buffer_read),
    .buffer_alike      (buffer_alike),
    .address_used      (address_used),
    .address_alike     (address_alike),
    .reached           (reached),
    .lemmas_hold      (lemmas_hold),
    .empty_alike       (empty_alike)
  );

  // Keep the previous step
  reg       first = 1'b1;
  reg [5:0] age = 6'd0;
  reg       clk_last;
  reg       rst_n_last;
  reg [5:0] reset_run = 6'd0;
  reg       pwr_req_last;
  reg       pwr_ack_last;
  reg       slice_clock_last;
  reg       slice_rst_n_last;
  reg [4:0] reset_edges = 5'd0;
  reg [4:0] reset_edges_now;

  always @(*) begin
    reset_edges_now = slice_rst_n_last ? 5'd0 : reset_edges;
    if (slice_clock && !slice_clock_last && !slice_rst_n_last && (reset_edges_now != 5'd31)) begin
      reset_edges_now = reset_edges_now + 5'd1;
    end
  end

  always @($global_clock) begin
    first <= 1'b0;
    if (age != 6'd63) begin
      age <= age + 6'd1;
    end
    clk_last <= clk;
    rst_n_last <= rst_n;
    pwr_req_last <= pwr_req;
    pwr_ack_last <= pwr_ack;
    slice_clock_last <= slice_clock;
    slice_rst_n_last <= slice_rst_n;
    reset_edges <= reset_edges_now;
    if (rst_n) begin
      reset_run <= 6'd0;
    end else if (reset_run != 6'd63) begin
      reset_run <= reset_run + 6'd1;
    end
  end

  // Run the core clock, one half period a step
  // interface specification, section Top-level ports (clk)
  always @(*) begin
    assume (!scan_clk);
    if (!first) begin
      assume (clk != clk_last);
    end
  end

  // Stay in the functional modes
  // interface specification, sections Top-level ports and Clamps and scan (scan_en selects scan shift)
`ifndef DROP_MODE
  always @(*) begin
    assume (!scan_en);
  end
`endif

  // Hold rst_n low for 8 cycles at the start and at every assertion
  // interface specification, section Reset
`ifndef DROP_RESET_LENGTH
  always @(*) begin
    if (age < 6'd16) begin
      assume (!rst_n);
    end
    if ((reset_run != 6'd0) && (reset_run < 6'd16)) begin
      assume (!rst_n);
    end
  end
`endif

  // Change the synchronous inputs away from the rising edge
  // interface specification, section Conventions
  always @(*) begin
    if (!first && clk) begin
      assume (pwr_req == pwr_req_last);
    end
  end

  // Move the request only when the acknowledge has followed it
  // interface specification, section Power handshake
`ifndef DROP_HANDSHAKE
  always @(*) begin
    if (!first && (pwr_req != pwr_req_last)) begin
      assume (pwr_req_last == pwr_ack_last);
    end
  end
`endif

  // Close the clamps for the whole slice reset, and give it 8 slice clock edges
  always @(*) begin
    if (!first) begin
`ifdef CHECK_SLICE_RESET
      assert (slice_rst_n || !clamp_transparent);
      if (slice_rst_n && !slice_rst_n_last) begin
        assert (reset_edges_now >= 5'd8);
      end
`endif
`ifdef CHECK_CREDITS
      if (!reset) begin
`ifdef LINK_ONLY
        assert (!tile_waits[`LINK_ONLY] || credit_ready[`LINK_ONLY]);
`else
        assert (!tile_waits[0] || credit_ready[0]);
        assert (!tile_waits[1] || credit_ready[1]);
        assert (!tile_waits[2] || credit_ready[2]);
        assert (!tile_waits[3] || credit_ready[3]);
`endif
`ifndef CREDITS_ONLY
        assert (!buffer_read || buffer_alike);
`endif
      end
`endif
`ifdef CHECK_LEMMAS
      // Prove the lemmas with the checks
      if (!reset) begin
`ifdef LINK_ONLY
        assert (lemmas_hold[`LINK_ONLY]);
`else
        assert (&lemmas_hold);
`endif
      end
`endif
`ifdef CHECK_ECO
      // Compare link_empty with the ECO mutant
      if (!reset) begin
        assert (empty_alike);
      end
`endif
`ifdef CHECK_CLAMP
`ifdef DROP_LOAD_CONDITION
      assert (address_alike);
`else
      assert (!address_used || address_alike);
`endif
`endif
    end
  end

  // Reach a CLEAR, a buffered start and a full power cycle
`ifdef COVER_TOP
  reg reset_done = 1'b0;

  always @($global_clock) begin
    if (reset_run >= 6'd16) begin
      reset_done <= 1'b1;
    end
  end

  always @(*) begin
    if (reset_done && !reset) begin
      cover (reached[0]);
      cover (reached[1]);
      cover (reached[2]);
      cover (reached[3]);
    end
  end
`endif

endmodule
