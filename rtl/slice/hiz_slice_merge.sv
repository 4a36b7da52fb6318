// Merge stage and merged register

module hiz_slice_merge #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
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
  output logic [511:0] merged_quads,
  output logic [7:0]   write_banks
);

  localparam int QUADS = 16;
  localparam int BANKS = 8;

  // Only one lane per quad is built, which merges a tile in one cycle.
  if (LANES != QUADS) begin : g_lanes_check
    $error("hiz_slice_merge supports LANES = 16 only");
  end

  logic [LANES-1:0] lane_forward;
  logic [LANES-1:0] lane_from_bank;
  logic [15:0]      merge_mask;
  logic [511:0]     merge_quads;
  logic [511:0]     result_quads;
  logic [BANKS-1:0] operand_clock;
  logic [BANKS-1:0] merged_clock;

  // Follow the read into the merge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= read;
    end
  end

  // Gate the operand and merged registers of each bank's two lanes
  // The gates stand in for the load enables, which also keeps the enable mux off the merge loop.
  for (genvar b = 0; b < BANKS; b++) begin : g_gate
    hiz_clock_gate u_operand_gate (
      .clock       (clk),
      .enable      (read),
      .test_enable (test_enable),
      .gated_clock (operand_clock[b])
    );

    hiz_clock_gate u_merged_gate (
      .clock       (clk),
      .enable      (merge_valid),
      .test_enable (test_enable),
      .gated_clock (merged_clock[b])
    );
  end

  // Register merge operands
  always_ff @(posedge operand_clock[0]) begin
    merge_address <= read_address;
  end

  always_ff @(posedge merged_clock[0]) begin
    write_address <= merge_address;
  end

  // Mark the banks that the write must update
  // A tile started from the CLEAR pair changes every quad, and any other tile only the quads that it covers.
  for (genvar b = 0; b < BANKS; b++) begin : g_write
    always_ff @(posedge merged_clock[b]) begin
      write_banks[b] <= merge_mask[2*b] || merge_mask[2*b + 1] || (!lane_forward[2*b] && !lane_from_bank[2*b]);
    end
  end

  // Merge every quad
  for (genvar q = 0; q < LANES; q++) begin : g_lane
    // Each lane has its own copy of the entry selects to keep their fan-out off the merge loop.
    always_ff @(posedge operand_clock[q / 2]) begin
      lane_forward[q] <= read_forward;
      lane_from_bank[q] <= read_from_bank;
      merge_mask[q] <= read_mask[q];
      merge_quads[32*q +: 32] <= read_quads[32*q +: 32];
    end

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

    // Load merged register
    always_ff @(posedge merged_clock[q / 2]) begin
      merged_quads[32*q +: 32] <= result_quads[32*q +: 32];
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
