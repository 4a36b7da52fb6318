// Leaf slice partition

module hiz_slice #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out,
  input  logic         pkt_valid,
  input  logic [281:0] pkt_data,
  output logic         upd_credit,
  output logic         upd_valid,
  output logic [7:0]   upd_addr,
  output logic [31:0]  upd_bound
);

  localparam logic [1:0] BEAT_FIRST = 2'd0;
  localparam logic [1:0] BEAT_CLEAR = 2'd1;
  localparam logic [1:0] BEAT_REFILL = 2'd2;
  localparam logic [1:0] BEAT_SECOND = 2'd3;

  logic         beat_valid;
  logic [281:0] beat_data;
  logic [1:0]   beat_kind;
  logic [7:0]   beat_address;
  logic         push;
  logic         fill;
  logic         refill;

  logic         head_valid;
  logic         head_clear;
  logic [7:0]   head_address;
  logic [15:0]  head_mask;
  logic [511:0] head_quads;
  logic         head_cleared;
  logic         arrival_cleared;

  logic         read;
  logic         read_forward;
  logic         bank_read;
  logic         clear;
  logic         pop;
  logic [31:0]  clear_bound;

  logic         merge_valid;
  logic [7:0]   merge_address;
  logic         write_valid;
  logic [7:0]   write_address;
  logic [511:0] merged_quads;
  logic [7:0]   write_banks;

  logic [7:0]   bank_enable;
  logic         bank_write;
  logic [7:0]   bank_address;
  logic [511:0] bank_write_data;
  logic [511:0] bank_quads;

  logic         unused_scan;

  // Register link beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= pkt_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pkt_valid) begin
      beat_data <= pkt_data;
    end
  end

  // Decode beat kind
  assign beat_kind = beat_data[281:280];
  assign beat_address = beat_data[279:272];
  assign push = beat_valid && ((beat_kind == BEAT_FIRST) || (beat_kind == BEAT_CLEAR));
  assign fill = beat_valid && (beat_kind == BEAT_SECOND);
  assign refill = beat_valid && (beat_kind == BEAT_REFILL);

  // Queue tiles and CLEARs
  hiz_slice_queue u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .push         (push),
    .push_clear   (beat_kind == BEAT_CLEAR),
    .push_cleared (arrival_cleared),
    .push_address (beat_address),
    .push_mask    (beat_data[271:256]),
    .push_quads   (beat_data[255:0]),
    .fill         (fill),
    .fill_quads   (beat_data[255:0]),
    .pop          (pop),
    .drop         (read),
    .drop_address (head_address),
    .clear        (clear),
    .head_valid   (head_valid),
    .head_clear   (head_clear),
    .head_cleared (head_cleared),
    .head_address (head_address),
    .head_mask    (head_mask),
    .head_quads   (head_quads),
    .upd_credit   (upd_credit)
  );

  // Schedule bank reads
  hiz_slice_scheduler u_scheduler (
    .head_valid    (head_valid),
    .head_clear    (head_clear),
    .head_address  (head_address),
    .head_cleared  (head_cleared),
    .merge_valid   (merge_valid),
    .merge_address (merge_address),
    .write_valid   (write_valid),
    .read          (read),
    .read_forward  (read_forward),
    .bank_read     (bank_read),
    .clear         (clear),
    .pop           (pop)
  );

  // Keep cleared flags
  hiz_slice_flags u_flags (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (scan_en),
    .clear          (clear),
    .clear_pair     (head_quads[31:0]),
    .read           (read),
    .read_address   (head_address),
    .refill         (refill),
    .refill_address (beat_address),
    .lookup_address (beat_address),
    .lookup_cleared (arrival_cleared),
    .clear_bound    (clear_bound)
  );

  // Merge tile
  hiz_slice_merge #(
    .LANES (LANES)
  ) u_merge (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (scan_en),
    .read           (read),
    .read_forward   (read_forward),
    .read_from_bank (bank_read),
    .read_address   (head_address),
    .read_mask      (head_mask),
    .read_quads     (head_quads),
    .clear_bound    (clear_bound),
    .bank_quads     (bank_quads),
    .merge_valid    (merge_valid),
    .merge_address  (merge_address),
    .write_valid    (write_valid),
    .write_address  (write_address),
    .merged_quads   (merged_quads),
    .write_banks    (write_banks)
  );

  // Share bank port
  always_comb begin
    if (write_valid) begin
      bank_address = write_address;
      bank_write_data = merged_quads;
    end else if (refill) begin
      bank_address = beat_address;
      bank_write_data = {16{beat_data[31:0]}};
    end else begin
      bank_address = head_address;
      bank_write_data = merged_quads;
    end
  end

  // Write back only the banks whose quads the tile changes
  // Every bank is still read, because the reduction takes the whole tile.
  assign bank_enable = write_valid ? write_banks : {8{refill || bank_read}};
  assign bank_write = write_valid || refill;

  // Instantiate leaf banks
  for (genvar b = 0; b < 8; b++) begin : g_bank
    hiz_leaf_bank u_bank (
      .clk         (clk),
      .test_enable (scan_en),
      .enable      (bank_enable[b]),
      .write       (bank_write),
      .address     (bank_address),
      .write_data  (bank_write_data[64*b +: 64]),
      .read_data   (bank_quads[64*b +: 64])
    );
  end

  // Reduce to update
  hiz_slice_reduce u_reduce (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_valid   (write_valid),
    .write_address (write_address),
    .merged_quads  (merged_quads),
    .upd_valid     (upd_valid),
    .upd_addr      (upd_addr),
    .upd_bound     (upd_bound)
  );

  // Scan chains are stitched by the flow, so the ports carry nothing in RTL.
  assign scan_out = '0;
  assign unused_scan = ^{scan_en, scan_in};

  // Check link and bank protocol
  assert property (@(posedge clk) disable iff (!rst_n) (beat_valid && (beat_kind == BEAT_FIRST)) |=> fill);
  assert property (@(posedge clk) disable iff (!rst_n) fill |-> $past(beat_valid && (beat_kind == BEAT_FIRST)));
  assert property (@(posedge clk) disable iff (!rst_n) !(read && write_valid));
  assert property (@(posedge clk) disable iff (!rst_n) !(refill && (head_valid || write_valid)));

endmodule
