// Cleared flags and CLEAR pair

module hiz_slice_flags (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        clear,
  input  logic [31:0] clear_pair,
  input  logic        read,
  input  logic [7:0]  read_address,
  input  logic        refill,
  input  logic [7:0]  refill_address,
  input  logic [7:0]  lookup_address,
  output logic        lookup_cleared,
  output logic [31:0] clear_bound
);

  localparam logic [31:0] FULL_RANGE = 32'hFFFF_0000;
  localparam int GROUPS = 8;

  logic [255:0]      cleared;
  logic [255:0]      read_select;
  logic [255:0]      refill_select;
  logic              set_all;
  logic [GROUPS-1:0] group_enable;
  logic [GROUPS-1:0] group_clock;
  logic              pair_clock;

  // Decode dropped flags
  assign read_select = read ? (256'd1 << read_address) : '0;
  assign refill_select = refill ? (256'd1 << refill_address) : '0;
  assign set_all = !rst_n || clear;

  // Set on CLEAR, drop on write
  // Each group of 32 flags is clocked only in a cycle that sets it or drops one of its flags.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign group_enable[g] = set_all || (read && (read_address[7:5] == 3'(g)))
                             || (refill && (refill_address[7:5] == 3'(g)));

    hiz_clock_gate u_gate (
      .clock       (clk),
      .enable      (group_enable[g]),
      .test_enable (test_enable),
      .gated_clock (group_clock[g])
    );

    always_ff @(posedge group_clock[g]) begin
      if (set_all) begin
        cleared[32*g +: 32] <= '1;
      end else begin
        cleared[32*g +: 32] <= cleared[32*g +: 32] & ~read_select[32*g +: 32] & ~refill_select[32*g +: 32];
      end
    end
  end

  // Hold CLEAR pair
  hiz_clock_gate u_pair_gate (
    .clock       (clk),
    .enable      (set_all),
    .test_enable (test_enable),
    .gated_clock (pair_clock)
  );

  always_ff @(posedge pair_clock) begin
    if (!rst_n) begin
      clear_bound <= FULL_RANGE;
    end else begin
      clear_bound <= clear_pair;
    end
  end

  // Look up arriving tile
  assign lookup_cleared = cleared[lookup_address];

endmodule
