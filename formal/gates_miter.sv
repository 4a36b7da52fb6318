// Gated slice register miters

// Gated cleared flags against the ungated ones
module gates_flags_miter (
  input        rst_n,
  input        clear,
  input [31:0] clear_pair,
  input        read,
  input [7:0]  read_address,
  input        refill,
  input [7:0]  refill_address,
  input [7:0]  lookup_address
);

  reg         clk = 1'b0;
  reg         reset_seen = 1'b0;
  wire        reference_cleared;
  wire [31:0] reference_bound;
  wire        gated_cleared;
  wire [31:0] gated_bound;

  // Run the clock at every other step
  always @($global_clock) begin
    clk <= !clk;
  end

  // Start from a reset edge
  always @(posedge clk) begin
    reset_seen <= 1'b1;
  end

  always @* begin
    if (!reset_seen) begin
      assume (!rst_n);
    end
  end

  hiz_slice_flags_ungated u_reference (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .clear_pair     (clear_pair),
    .read           (read),
    .read_address   (read_address),
    .refill         (refill),
    .refill_address (refill_address),
    .lookup_address (lookup_address),
    .lookup_cleared (reference_cleared),
    .clear_bound    (reference_bound)
  );

  hiz_slice_flags u_gated (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .clear          (clear),
    .clear_pair     (clear_pair),
    .read           (read),
    .read_address   (read_address),
    .refill         (refill),
    .refill_address (refill_address),
    .lookup_address (lookup_address),
    .lookup_cleared (gated_cleared),
    .clear_bound    (gated_bound)
  );

  // Drop one term of a gate enable
  // The proof script drives that gate's enable from this net: group 2 without its refill drops, group 5
  // without its read drops, or the CLEAR pair without CLEAR.
`ifdef DROP_REFILL_TERM
  (* keep *) wire fault_enable = !rst_n || clear || (read && (read_address[7:5] == 3'd2));
`endif
`ifdef DROP_READ_TERM
  (* keep *) wire fault_enable = !rst_n || clear || (refill && (refill_address[7:5] == 3'd5));
`endif
`ifdef DROP_CLEAR_TERM
  (* keep *) wire fault_enable = !rst_n;
`endif

  // Compare every output after reset
  always @* begin
    if (reset_seen) begin
      assert (gated_cleared == reference_cleared);
      assert (gated_bound == reference_bound);
    end
  end

endmodule

// Gated merge stage against the ungated one
module gates_merge_miter (
  input         rst_n,
  input         read,
  input         read_forward,
  input         read_from_bank,
  input [7:0]   read_address,
  input [15:0]  read_mask,
  input [511:0] read_quads,
  input [31:0]  clear_bound,
  input [511:0] bank_quads
);

  reg          clk = 1'b0;
  reg          reset_seen = 1'b0;
  reg          address_loaded = 1'b0;
  reg          merged_loaded = 1'b0;
  wire         reference_merge_valid;
  wire [7:0]   reference_merge_address;
  wire         reference_write_valid;
  wire [7:0]   reference_write_address;
  wire [511:0] reference_merged;
  wire         gated_merge_valid;
  wire [7:0]   gated_merge_address;
  wire         gated_write_valid;
  wire [7:0]   gated_write_address;
  wire [511:0] gated_merged;
  wire [7:0]   gated_write_banks;

  // Run the clock at every other step
  always @($global_clock) begin
    clk <= !clk;
  end

  // Start from a reset edge
  always @(posedge clk) begin
    reset_seen <= 1'b1;
  end

  always @* begin
    if (!reset_seen) begin
      assume (!rst_n);
    end
  end

  // Follow the loads of the registers without reset
  // Neither copy resets its operand and merged registers, so each is compared once both have loaded it.
  // A merge before the first reset edge loads from a merge_valid that is still unknown.
  always @(posedge clk) begin
    if (read) begin
      address_loaded <= 1'b1;
    end
    if (reset_seen && reference_merge_valid) begin
      merged_loaded <= 1'b1;
    end
  end

  // Forward only from a loaded merged register
  always @* begin
    if (read && read_forward) begin
      assume (merged_loaded);
    end
  end

  hiz_slice_merge_ungated u_reference (
    .clk            (clk),
    .rst_n          (rst_n),
    .read           (read),
    .read_forward   (read_forward),
    .read_from_bank (read_from_bank),
    .read_address   (read_address),
    .read_mask      (read_mask),
    .read_quads     (read_quads),
    .clear_bound    (clear_bound),
    .bank_quads     (bank_quads),
    .merge_valid    (reference_merge_valid),
    .merge_address  (reference_merge_address),
    .write_valid    (reference_write_valid),
    .write_address  (reference_write_address),
    .merged_quads   (reference_merged)
  );

  hiz_slice_merge u_gated (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .read           (read),
    .read_forward   (read_forward),
    .read_from_bank (read_from_bank),
    .read_address   (read_address),
    .read_mask      (read_mask),
    .read_quads     (read_quads),
    .clear_bound    (clear_bound),
    .bank_quads     (bank_quads),
    .merge_valid    (gated_merge_valid),
    .merge_address  (gated_merge_address),
    .write_valid    (gated_write_valid),
    .write_address  (gated_write_address),
    .merged_quads   (gated_merged),
    .write_banks    (gated_write_banks)
  );

  // Close one gate in some of its load cycles
  // The proof script drives that gate's enable from this net: the operand gate of bank 5 closes on
  // forwarding reads, or the merged gate of bank 2 on a merge beside a read.
`ifdef DROP_FORWARD_LOAD
  (* keep *) wire fault_enable = read && !read_forward;
`endif
`ifdef DROP_MERGED_LOAD
  (* keep *) wire fault_enable = reference_merge_valid && !read;
`endif

  // Compare every output after reset
  always @* begin
    if (reset_seen) begin
      assert (gated_merge_valid == reference_merge_valid);
      assert (gated_write_valid == reference_write_valid);
      if (address_loaded) begin
        assert (gated_merge_address == reference_merge_address);
      end
      if (merged_loaded) begin
        assert (gated_write_address == reference_write_address);
        assert (gated_merged == reference_merged);
      end
    end
  end

endmodule
