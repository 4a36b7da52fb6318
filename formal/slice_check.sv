// Slice link environment and checks

module slice_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pkt_valid,
  input  logic [281:0] pkt_data,
  output logic [5:0]   rules_met,
  output logic         start_alike,
  output logic [7:0]   checks_met,
  output logic [3:0]   reached
);

  localparam logic [1:0] BEAT_FIRST = 2'd0;
  localparam logic [1:0] BEAT_CLEAR = 2'd1;
  localparam logic [1:0] BEAT_REFILL = 2'd2;
  localparam logic [1:0] BEAT_SECOND = 2'd3;

  logic        upd_credit;
  logic        upd_valid;
  logic [7:0]  upd_addr;
  logic [31:0] upd_bound;
  logic [5:0]  scan_out;

  hiz_slice dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .scan_in    (6'd0),
    .scan_out   (scan_out),
    .pkt_valid  (pkt_valid),
    .pkt_data   (pkt_data),
    .upd_credit (upd_credit),
    .upd_valid  (upd_valid),
    .upd_addr   (upd_addr),
    .upd_bound  (upd_bound)
  );

  // Count cycles from the start
  logic       first = 1'b1;
  logic [3:0] age = 4'd0;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (age != 4'd15) begin
      age <= age + 4'd1;
    end
  end

  // Decode the beat on the pins
  logic tile_beat;
  logic clear_beat;
  logic second_beat;
  logic refill_beat;

  assign tile_beat = pkt_valid && (pkt_data[281:280] == BEAT_FIRST);
  assign clear_beat = pkt_valid && (pkt_data[281:280] == BEAT_CLEAR);
  assign second_beat = pkt_valid && (pkt_data[281:280] == BEAT_SECOND);
  assign refill_beat = pkt_valid && (pkt_data[281:280] == BEAT_REFILL);

  // Track the top's side of the link
  logic [2:0] credits;
  logic [3:0] tiles_out;
  logic       tile_beat_last;
  logic       link_used;
  logic [3:0] reset_run = 4'd0;

  always_ff @(posedge clk) begin
    tile_beat_last <= tile_beat;
    if (!rst_n) begin
      credits <= 3'd4;
      tiles_out <= 4'd0;
      link_used <= 1'b0;
    end else begin
      credits <= credits - 3'(tile_beat || clear_beat) + 3'(upd_credit);
      tiles_out <= tiles_out + 4'(tile_beat) - 4'(upd_valid);
      link_used <= link_used || tile_beat || clear_beat;
    end
    if (rst_n) begin
      reset_run <= 4'd0;
    end else if (reset_run != 4'd15) begin
      reset_run <= reset_run + 4'd1;
    end
  end

  // Hold the slice reset for 8 edges at the start and at every later assertion
  // interface specification, section Reset (the slice reset is held for 8 cycles of the running slice clock)
`ifndef DROP_RESET_LENGTH
  assign rules_met[0] = !((age < 4'd8) && rst_n) && !((reset_run != 4'd0) && (reset_run < 4'd8) && rst_n);
`else
  assign rules_met[0] = 1'b1;
`endif

  // Keep the link silent while the slice is in reset
  // interface specification, section Power handshake (drain before the clamps, ports closed until done)
`ifndef DROP_SILENT_IN_RESET
  assign rules_met[1] = rst_n || !pkt_valid;
`else
  assign rules_met[1] = 1'b1;
`endif

  // Send the second beat of a tile in the next cycle, and never otherwise
  // interface specification, section Slice partition ports (link beats)
`ifndef DROP_BEAT_PAIRS
  assign rules_met[2] = first ? !second_beat : (second_beat == tile_beat_last);
`else
  assign rules_met[2] = 1'b1;
`endif

  // Spend a credit on each tile or CLEAR
  // interface specification, section Slice partition ports (four credits after every slice reset)
`ifndef DROP_CREDITS
  assign rules_met[3] = !(tile_beat || clear_beat) || (credits != 3'd0);
`else
  assign rules_met[3] = 1'b1;
`endif

  // Send a CLEAR only to an empty slice
  // interface specification, section Slice partition ports (the top sends a CLEAR only once the slices are empty)
`ifndef DROP_CLEAR_WHEN_EMPTY
  assign rules_met[4] = !clear_beat || ((credits == 3'd4) && (tiles_out == 4'd0));
`else
  assign rules_met[4] = 1'b1;
`endif

  // Send refill beats only in the refill after a slice reset
  // interface specification, sections Slice partition ports and Power handshake (refill before the ports open)
`ifndef DROP_REFILL_FIRST
  assign rules_met[5] = !refill_beat || !link_used;
`else
  assign rules_met[5] = 1'b1;
`endif

  // Mark the events that a cover run must reach
  assign reached[0] = rst_n && upd_valid;
  assign reached[1] = rst_n && dut.clear;
  assign reached[2] = rst_n && dut.read_forward;
  assign reached[3] = rst_n && dut.push && dut.pop;

`include "slice_properties.svh"

endmodule
