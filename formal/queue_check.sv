// Input queue checks

module queue_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pkt_valid,
  input  logic [281:0] pkt_data,
  output logic [5:0]   rules_met,
  output logic [7:0]   checks_met,
  output logic [5:0]   reached
);

  localparam logic [1:0] BEAT_CLEAR = 2'd1;

  // A queue one entry short must lose a tile
`ifndef QUEUE_SHORT
  localparam logic [2:0] ENTRIES = 3'd1;
`else
  localparam logic [2:0] ENTRIES = 3'd0;
`endif

  // Run the slice under the link rules
  logic       link_start_alike;
  logic [7:0] link_checks_met;
  logic [3:0] link_reached;

  slice_check u_link (
    .clk         (clk),
    .rst_n       (rst_n),
    .pkt_valid   (pkt_valid),
    .pkt_data    (pkt_data),
    .rules_met   (rules_met),
    .start_alike (link_start_alike),
    .checks_met  (link_checks_met),
    .reached     (link_reached)
  );

  // Probe the slice
  logic         push;
  logic         fill;
  logic         pop;
  logic         read;
  logic         clear;
  logic [281:0] beat_data;
  logic         entry_valid;
  logic         head_clear;
  logic         head_cleared;
  logic [7:0]   head_address;
  logic [15:0]  head_mask;
  logic [511:0] head_quads;
  logic         flag_cleared;
  logic         upd_credit;

  assign push = u_link.dut.push;
  assign fill = u_link.dut.fill;
  assign pop = u_link.dut.pop;
  assign read = u_link.dut.read;
  assign clear = u_link.dut.clear;
  assign beat_data = u_link.dut.beat_data;
  assign entry_valid = u_link.dut.u_queue.entry_valid;
  assign head_clear = u_link.dut.head_clear;
  assign head_cleared = u_link.dut.head_cleared;
  assign head_address = u_link.dut.head_address;
  assign head_mask = u_link.dut.head_mask;
  assign head_quads = u_link.dut.head_quads;
  assign flag_cleared = u_link.dut.u_flags.cleared[head_address];
  assign upd_credit = u_link.dut.upd_credit;

  // Pick one quad bit for the whole run
  // The bit is free at the start and then held, so a pass holds for every bit of both beats.
  logic [7:0] pick;

  always_ff @(posedge clk) begin
    pick <= pick;
  end

  // Keep every credited packet in order, as an unbounded queue would
  // The top holds four credits, so four slots take every packet that it can send.
  logic [2:0]  held;
  logic [1:0]  oldest;
  logic [1:0]  newest;
  logic [1:0]  last;
  logic        slot_clear   [4];
  logic [7:0]  slot_address [4];
  logic [15:0] slot_mask    [4];
  logic        slot_low     [4];
  logic        slot_high    [4];
  logic        slot_filled  [4];

  assign last = newest - 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 3'd0;
      oldest <= 2'd0;
      newest <= 2'd0;
    end else begin
      held <= held + 3'(push) - 3'(pop);
      if (push) begin
        newest <= newest + 2'd1;
      end
      if (pop) begin
        oldest <= oldest + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      slot_clear[newest] <= (beat_data[281:280] == BEAT_CLEAR);
      slot_address[newest] <= beat_data[279:272];
      slot_mask[newest] <= beat_data[271:256];
      slot_low[newest] <= beat_data[pick];
      slot_filled[newest] <= (beat_data[281:280] == BEAT_CLEAR);
    end
    if (fill) begin
      slot_high[last] <= beat_data[pick];
      slot_filled[last] <= 1'b1;
    end
  end

  // Push only into a free entry or one that leaves in the same cycle
  assign checks_met[0] = !rst_n || !push || !entry_valid || pop;

  // Find an entry for every credited packet that the slice has not yet taken
  assign checks_met[1] = !rst_n || (held <= ENTRIES);

  // Hold an entry exactly while a packet waits
  assign checks_met[2] = !rst_n || (entry_valid == (held != 3'd0));

  // Present the oldest packet at the head
  assign checks_met[3] = !rst_n || !entry_valid || ((head_clear == slot_clear[oldest])
    && (head_address == slot_address[oldest]) && (head_mask == slot_mask[oldest])
    && (head_quads[pick] == slot_low[oldest]));

  // Read the second beat from the entry, or from the input register in its own cycle
  assign checks_met[4] = !rst_n || !read || (slot_filled[oldest] ? (head_quads[256 + pick] == slot_high[oldest])
    : (fill && (head_quads[256 + pick] == beat_data[pick])));

  // Start only a held packet
  assign checks_met[5] = !rst_n || !pop || entry_valid;

  // Read the tile's cleared flag as the flags hold it
  assign checks_met[6] = !rst_n || !read || (head_cleared == flag_cleared);

  // Keep four credits in flight: at the top, in the input register, in the queue or on their way back
  assign checks_met[7] = !rst_n || ((u_link.credits + 3'(push) + held + 3'(upd_credit)) == 3'd4);

  // Mark the events that a cover run must reach
  assign reached[0] = rst_n && push && pop && !clear;
  assign reached[1] = rst_n && read && fill;
  assign reached[2] = rst_n && read && !fill;
  assign reached[3] = rst_n && clear;
  assign reached[4] = link_reached[0];
  assign reached[5] = link_reached[2];

endmodule
