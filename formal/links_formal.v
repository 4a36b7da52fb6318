// Link storage proof harness

module links_formal (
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

`ifndef LINK
`define LINK 0
`endif

  // Largest count of tiles without an update, and fewest credits
`ifdef SHORT_OUTSTANDING
  localparam [3:0] OUTSTANDING_MOST = 4'd4;
`else
  localparam [3:0] OUTSTANDING_MOST = 4'd5;
`endif
`ifdef SHORT_CREDITS
  localparam [2:0] CREDITS_LEAST = 3'd2;
`else
  localparam [2:0] CREDITS_LEAST = 3'd1;
`endif

  wire        pwr_ack;
  wire        reset;
  wire [3:0]  lemmas_hold;
  wire [3:0]  slices_on;
  wire [3:0]  waiting;
  wire [3:0]  second;
  wire [3:0]  port_reused;
  wire [3:0]  refill_held;
  wire [3:0]  beat_valid;
  wire [7:0]  beat_kind;
  wire [11:0] credits;
  wire [15:0] outstanding;
  wire [3:0]  return_held;

  links_check u_check (
    .clk         (clk),
    .scan_clk    (scan_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .fp0_valid   (fp0_valid),
    .fp0_data    (fp0_data),
    .fp1_valid   (fp1_valid),
    .fp1_data    (fp1_data),
    .qry_valid   (qry_valid),
    .qry_level   (qry_level),
    .qry_index   (qry_index),
    .pwr_req     (pwr_req),
    .pwr_ack     (pwr_ack),
    .reset       (reset),
    .lemmas_hold (lemmas_hold),
    .slices_on   (slices_on),
    .waiting     (waiting),
    .second      (second),
    .port_reused (port_reused),
    .refill_held (refill_held),
    .beat_valid  (beat_valid),
    .beat_kind   (beat_kind),
    .credits     (credits),
    .outstanding (outstanding),
    .return_held (return_held)
  );

  wire [1:0] kind = beat_kind[2 * `LINK +: 2];
  wire [2:0] link_credits = credits[3 * `LINK +: 3];
  wire [3:0] link_outstanding = outstanding[4 * `LINK +: 4];

  // Keep the previous step
  reg       first = 1'b1;
  reg [5:0] age = 6'd0;
  reg       clk_last;
  reg [5:0] reset_run = 6'd0;
  reg       pwr_req_last;
  reg       pwr_ack_last;

  always @($global_clock) begin
    first <= 1'b0;
    if (age != 6'd63) begin
      age <= age + 6'd1;
    end
    clk_last <= clk;
    pwr_req_last <= pwr_req;
    pwr_ack_last <= pwr_ack;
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
  always @(*) begin
    if (age < 6'd16) begin
      assume (!rst_n);
    end
    if ((reset_run != 6'd0) && (reset_run < 6'd16)) begin
      assume (!rst_n);
    end
  end

  // Change the synchronous inputs away from the rising edge
  // interface specification, section Conventions
  always @(*) begin
    if (!first && clk) begin
      assume (pwr_req == pwr_req_last);
    end
  end

  // Move the request only when the acknowledge has followed it
  // interface specification, section Power handshake
  always @(*) begin
    if (!first && (pwr_req != pwr_req_last)) begin
      assume (pwr_req_last == pwr_ack_last);
    end
  end

  // Bound every register of the link under test
  // The buffer overflows when a tile waits while the tile ahead still sends its second beat from it. The
  // credit count starts at 4 and never passes it, and a returned credit never finds all four home.
`ifndef COVER_FILL
  always @(*) begin
    if (!first && !reset) begin
`ifdef CHECK_LEMMAS
      assert (lemmas_hold[`LINK]);
`endif
      assert (!(waiting[`LINK] && second[`LINK]));
      assert (link_credits <= 3'd4);
      assert (!return_held[`LINK] || (link_credits != 3'd4));
      assert (link_outstanding <= OUTSTANDING_MOST);
      if (slices_on[`LINK]) begin
        assert (link_credits >= CREDITS_LEAST);
      end
    end
  end
`endif

  // Fill every register of the link under test
`ifdef COVER_FILL
  reg reset_done = 1'b0;

  always @($global_clock) begin
    if (reset_run >= 6'd16) begin
      reset_done <= 1'b1;
    end
  end

  always @(*) begin
    if (reset_done && !reset) begin
      cover (waiting[`LINK]);
      cover (port_reused[`LINK]);
      cover (second[`LINK]);
      cover (refill_held[`LINK]);
      cover (beat_valid[`LINK] && (kind == 2'd0));
      cover (beat_valid[`LINK] && (kind == 2'd1));
      cover (beat_valid[`LINK] && (kind == 2'd2));
      cover (beat_valid[`LINK] && (kind == 2'd3));
      cover (return_held[`LINK]);
      cover (slices_on[`LINK] && (link_credits == CREDITS_LEAST));
      cover (link_outstanding == OUTSTANDING_MOST);
    end
  end
`endif

endmodule
