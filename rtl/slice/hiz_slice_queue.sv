// Slice input queue

module hiz_slice_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         push,
  input  logic         push_clear,
  input  logic         push_cleared,
  input  logic [7:0]   push_address,
  input  logic [15:0]  push_mask,
  input  logic [255:0] push_quads,
  input  logic         fill,
  input  logic [255:0] fill_quads,
  input  logic         pop,
  input  logic         drop,
  input  logic [7:0]   drop_address,
  input  logic         clear,
  output logic         head_valid,
  output logic         head_clear,
  output logic         head_cleared,
  output logic [7:0]   head_address,
  output logic [15:0]  head_mask,
  output logic [511:0] head_quads,
  output logic         upd_credit
);

  // One entry is enough, because a tile is read at the latest in the cycle in which the next packet can arrive
  // and a CLEAR comes only to an empty slice. The top still keeps four credits, which cover their return trip.
  logic         entry_valid;
  logic         entry_clear;
  logic         entry_cleared;
  logic [7:0]   entry_address;
  logic [15:0]  entry_mask;
  logic [255:0] entry_low;
  logic [255:0] entry_high;

  // Track occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else if (push || pop) begin
      entry_valid <= push;
    end
  end

  // Store beats
  always_ff @(posedge clk) begin
    if (push) begin
      entry_clear <= push_clear;
      entry_address <= push_address;
      entry_mask <= push_mask;
      entry_low <= push_quads;
    end
    if (fill) begin
      entry_high <= fill_quads;
    end
  end

  // The entry tracks the cleared flag of its tile, so that the bank enable does not wait for a lookup of 256 flags.
  // Only the tile in the entry can be read while the entry is held, so a read drops the flag of an arriving tile alone.
  always_ff @(posedge clk) begin
    if (clear) begin
      entry_cleared <= 1'b1;
    end else if (push) begin
      entry_cleared <= push_cleared && !(drop && (drop_address == push_address));
    end
  end

  // Return credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_credit <= 1'b0;
    end else begin
      upd_credit <= pop;
    end
  end

  // Present head entry
  assign head_valid = entry_valid;
  assign head_clear = entry_clear;
  assign head_cleared = entry_cleared;
  assign head_address = entry_address;
  assign head_mask = entry_mask;
  assign head_quads[255:0] = entry_low;

  // A second beat belongs to the tile in the entry, and a tile read in that cycle takes it from the input register.
  assign head_quads[511:256] = fill ? fill_quads : entry_high;

  // Check queue protocol
  assert property (@(posedge clk) disable iff (!rst_n) push |-> (!entry_valid || pop));
  assert property (@(posedge clk) disable iff (!rst_n) pop |-> entry_valid);
  assert property (@(posedge clk) disable iff (!rst_n) fill |-> (entry_valid && !entry_clear));

endmodule
