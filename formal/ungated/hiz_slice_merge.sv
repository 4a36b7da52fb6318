// Merge stage and merged register, without clock gates

module hiz_slice_merge #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         read,
  input  logic         read_forward,
  input  logic         read_from_bank,
  input  logic [7:0]   read_address,
  input  logic [15:0]  read_mask,
  input  logic [511:0] read_quads,
  input  logic [31:0]  clear_bound,
  input  logic [511:0] bank_quads,
  output logic         merge_valid,
  output logic [7:0]   merge_address,
  output logic         write_valid,
  output logic [7:0]   write_address,
  output logic [511:0] merged_quads
);

  localparam int QUADS = 16;

  // Only one lane per quad is built, which merges a tile in one cycle.
  if (LANES != QUADS) begin : g_lanes_check
    $error("hiz_slice_merge supports LANES = 16 only");
  end

  logic [LANES-1:0] lane_forward;
  logic [LANES-1:0] lane_from_bank;
  logic [15:0]      merge_mask;
  logic [511:0]     merge_quads;
  logic [511:0]     result_quads;

  // Register merge operands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= read;
    end
  end

  // Each lane has its own copy of the entry selects to keep their fan-out off the merge loop.
  always_ff @(posedge clk) begin
    if (read) begin
      lane_forward <= {LANES{read_forward}};
      lane_from_bank <= {LANES{read_from_bank}};
      merge_address <= read_address;
      merge_mask <= read_mask;
      merge_quads <= read_quads;
    end
  end

  // Merge every quad
  for (genvar q = 0; q < LANES; q++) begin : g_lane
    hiz_slice_lane u_lane (
      .forward      (lane_forward[q]),
      .from_bank    (lane_from_bank[q]),
      .covered      (merge_mask[q]),
      .merged_bound (merged_quads[32*q +: 32]),
      .clear_bound  (clear_bound),
      .bank_bound   (bank_quads[32*q +: 32]),
      .quad_bound   (merge_quads[32*q +: 32]),
      .result_bound (result_quads[32*q +: 32])
    );
  end

  // Load merged register
  always_ff @(posedge clk) begin
    if (merge_valid) begin
      merged_quads <= result_quads;
      write_address <= merge_address;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= merge_valid;
    end
  end

endmodule
