// Leaf bank write-skip checks
//
// A tile's write enables only the banks whose quads it changes. Two facts make a bank enable held high
// (a bank written with every tile, and read in idle cycles) change no output of the slice:
//   - words: each bank that a tile's write skips would be written with the word that it holds at that
//     address, so writing it anyway changes no stored word;
//   - reads: the merge takes a bank's read data only in the cycle after an access that enabled that bank,
//     so the output of an access in another cycle reaches nothing.
// The slice sits in the link environment of the slice proofs, whose link rules of the interface
// specification are assumed, and the checks start at the first reset edge. The facts rest on the rule that
// refill beats come only in the refill after a slice reset: without it, a refill beat beside a tile's read
// or write lets the merge take a word that the refill has replaced, and a skipped write then carries that
// stale word (task words_refill_free).
//
// The other checks are the steps of the argument, each a fact of its own, so that an induction proof can
// build on them:
//   - quiet: before the link carries a tile or a CLEAR after a reset, no tile is queued, merged or written,
//     and a refill beat comes only then;
//   - loaded: the merged register holds a merge since the last reset only once the link has been used;
//   - forward: a forwarded merge takes the merged register of its own address;
//   - read data: read data marked as the followed word is that word, and a merge that takes a bank's read
//     data of the followed address takes the followed word;
//   - merged: while the merged register holds the followed address and no write of it is under way, its
//     word of the bank is the followed word.

module banks_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pkt_valid,
  input  logic [281:0] pkt_data,
  output logic [5:0]   rules_met,
  output logic [43:0]  checks_met,
  output logic [3:0]   reached
);

  localparam logic [1:0] BEAT_FIRST = 2'd0;
  localparam logic [1:0] BEAT_CLEAR = 2'd1;

  logic [5:0] link_rules;
  logic       unused_start_alike;
  logic [7:0] unused_checks;
  logic [3:0] unused_reached;
  logic       reset_seen = 1'b0;
  logic       merged_loaded;
  logic [7:0] bank_enable_last;
  logic [7:0] words_met;
  logic [7:0] reads_met;
  logic [7:0] read_data_met;
  logic [7:0] bank_data_met;
  logic [7:0] merged_met;
  logic [3:0] steps_met;

  slice_check u_check (
    .clk         (clk),
    .rst_n       (rst_n),
    .pkt_valid   (pkt_valid),
    .pkt_data    (pkt_data),
    .rules_met   (link_rules),
    .start_alike (unused_start_alike),
    .checks_met  (unused_checks),
    .reached     (unused_reached)
  );

  assign rules_met = link_rules;

  // Mark the first reset edge, each bank access and a merge since the last reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    bank_enable_last <= u_check.dut.bank_enable;
    if (!rst_n) begin
      merged_loaded <= 1'b0;
    end else if (u_check.dut.merge_valid) begin
      merged_loaded <= 1'b1;
    end
  end

  // Drop one term of a bank enable
  // The proof script drives that bank's enable from this net: bank 3 without its tile writes, or bank 5
  // without its reads.
`ifdef DROP_WRITE_TERM
  (* keep *) logic fault_enable;
  assign fault_enable = !u_check.dut.write_valid && (u_check.dut.refill || u_check.dut.bank_read);
`endif
`ifdef DROP_READ_TERM
  (* keep *) logic fault_enable;
  assign fault_enable = u_check.dut.write_valid ? u_check.dut.write_banks[5] : u_check.dut.refill;
`endif

  // Steps shared by every bank
  assign steps_met[0] = !reset_seen || u_check.link_used
    || (!u_check.dut.u_queue.entry_valid && !u_check.dut.merge_valid && !u_check.dut.write_valid
        && !(u_check.dut.beat_valid && ((u_check.dut.beat_kind == BEAT_FIRST) || (u_check.dut.beat_kind == BEAT_CLEAR))));
  assign steps_met[1] = !reset_seen || !u_check.dut.refill || !u_check.link_used;
  assign steps_met[2] = !reset_seen || !merged_loaded || u_check.link_used;
  assign steps_met[3] = !reset_seen || !(u_check.dut.merge_valid && (|u_check.dut.u_merge.lane_forward))
    || (merged_loaded && (u_check.dut.write_address == u_check.dut.merge_address));

  // Check every bank
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic        enable;
    logic        write;
    logic [7:0]  address;
    logic [63:0] write_data;
    logic [63:0] read_data;
    logic [7:0]  followed_address;
    logic [63:0] followed_word;
    logic        followed_read;
    logic        lanes_from_bank;

    assign enable = u_check.dut.g_bank[b].u_bank.u_macro.ce_in;
    assign write = u_check.dut.g_bank[b].u_bank.u_macro.we_in;
    assign address = u_check.dut.g_bank[b].u_bank.u_macro.addr_in;
    assign write_data = u_check.dut.g_bank[b].u_bank.u_macro.wd_in;
    assign read_data = u_check.dut.g_bank[b].u_bank.u_macro.rd_out;
    assign followed_address = u_check.dut.g_bank[b].u_bank.u_macro.followed_address;
    assign followed_word = u_check.dut.g_bank[b].u_bank.u_macro.followed_word;
    assign followed_read = u_check.dut.g_bank[b].u_bank.u_macro.followed_read;
    assign lanes_from_bank = u_check.dut.u_merge.lane_from_bank[2*b] || u_check.dut.u_merge.lane_from_bank[2*b + 1];

    // A skipped write carries the word that the bank holds
    assign words_met[b] = !reset_seen || enable || !write || (address != followed_address)
      || (write_data == followed_word);

    // A merge takes the bank's read data only after an access to that bank
    assign reads_met[b] = !reset_seen || !(u_check.dut.merge_valid && lanes_from_bank)
      || bank_enable_last[b];

    // Read data marked as the followed word is that word
    assign read_data_met[b] = !followed_read || (read_data == followed_word);

    // A merge that takes the bank's read data of the followed address takes the followed word
    assign bank_data_met[b] = !reset_seen
      || !(u_check.dut.merge_valid && lanes_from_bank && (u_check.dut.merge_address == followed_address))
      || followed_read;

    // The merged register of the followed address holds the followed word until its write is under way
    assign merged_met[b] = !reset_seen || !merged_loaded
      || (u_check.dut.write_address != followed_address)
      || (u_check.dut.write_valid && u_check.dut.write_banks[b])
      || (u_check.dut.merged_quads[64*b +: 64] == followed_word);
  end

  // The fault tasks check the two facts alone, so that each fault is seen to break a fact and not only a step
`ifdef FACTS_ONLY
  assign checks_met = {36'hfffffffff, reads_met, words_met};
`else
  assign checks_met = {steps_met, merged_met, bank_data_met, read_data_met, reads_met, words_met};
`endif

  // Mark the events that a cover run must reach in bank 0: a write of the followed address, a merge of
  // it from the bank, a forwarded merge of it, and a skipped write of it
  assign reached[0] = reset_seen && g_bank[0].enable && g_bank[0].write && (g_bank[0].address == g_bank[0].followed_address);
  assign reached[1] = reset_seen && u_check.dut.merge_valid && g_bank[0].lanes_from_bank
    && (u_check.dut.merge_address == g_bank[0].followed_address);
  assign reached[2] = reset_seen && u_check.dut.merge_valid && u_check.dut.u_merge.lane_forward[0]
    && (u_check.dut.merge_address == g_bank[0].followed_address);
  assign reached[3] = reset_seen && !g_bank[0].enable && g_bank[0].write && (g_bank[0].address == g_bank[0].followed_address);

endmodule
