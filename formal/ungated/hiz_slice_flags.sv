// Cleared flags and CLEAR pair, without clock gates

module hiz_slice_flags (
  input  logic        clk,
  input  logic        rst_n,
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

  logic [255:0] cleared;
  logic [255:0] read_select;
  logic [255:0] refill_select;

  // Decode dropped flags
  assign read_select = read ? (256'd1 << read_address) : '0;
  assign refill_select = refill ? (256'd1 << refill_address) : '0;

  // Set on CLEAR, drop on write
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      cleared <= '1;
    end else begin
      cleared <= cleared & ~read_select & ~refill_select;
    end
  end

  // Hold CLEAR pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_bound <= FULL_RANGE;
    end else if (clear) begin
      clear_bound <= clear_pair;
    end
  end

  // Look up arriving tile
  assign lookup_cleared = cleared[lookup_address];

endmodule
