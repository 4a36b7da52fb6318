// Link storage monitor

module hiz_link_monitor (
  input logic       clock,
  input logic       reset,
  input logic       slice_reset,
  input logic       buffer_waiting,
  input logic       buffer_second,
  input logic       pkt_valid,
  input logic [1:0] link_kind,
  input logic [2:0] credits,
  input logic [3:0] outstanding,
  input logic       credit_return_held
);

  localparam logic [1:0] BEAT_FIRST = 2'd0;
  localparam logic [1:0] BEAT_CLEAR = 2'd1;
  localparam logic [1:0] BEAT_REFILL = 2'd2;
  localparam logic [1:0] BEAT_SECOND = 2'd3;

  longint unsigned edges;
  longint unsigned cycles;
  longint unsigned waiting_cycles;
  longint unsigned second_cycles;
  longint unsigned beat_cycles[4];
  int              tiles_held;
  int              tiles_held_most;
  int              wait_run;
  int              wait_run_longest;
  int              credits_least;
  int              outstanding_most;
  int              return_most;
  int              beats_most;
  longint unsigned first_wait;
  longint unsigned first_credits_least;
  longint unsigned first_outstanding_most;

  initial begin
    edges = 0;
    cycles = 0;
    waiting_cycles = 0;
    second_cycles = 0;
    for (int k = 0; k < 4; k++) begin
      beat_cycles[k] = 0;
    end
    tiles_held_most = 0;
    wait_run = 0;
    wait_run_longest = 0;
    credits_least = 4;
    outstanding_most = 0;
    return_most = 0;
    beats_most = 0;
    first_wait = 0;
    first_credits_least = 0;
    first_outstanding_most = 0;
  end

  // Sample every register of the link after each edge
  // A tile that waits holds the whole buffer, and a tile that sends its second beat holds its upper half, so
  // the buffer is full with one of them and overflows with both.
  always @(posedge clock) begin
    #0;
    edges++;
    if (!reset) begin
      cycles++;
      tiles_held = int'(buffer_waiting) + int'(buffer_second);

      if (buffer_waiting) begin
        waiting_cycles++;
        wait_run++;
        if (first_wait == 0) begin
          first_wait = edges;
        end
      end else begin
        wait_run = 0;
      end
      if (buffer_second) begin
        second_cycles++;
      end
      if (pkt_valid) begin
        beat_cycles[link_kind]++;
      end

      if (tiles_held > tiles_held_most) begin
        tiles_held_most = tiles_held;
      end
      if (wait_run > wait_run_longest) begin
        wait_run_longest = wait_run;
      end
      if (int'(pkt_valid) > beats_most) begin
        beats_most = int'(pkt_valid);
      end
      if (!slice_reset && (int'(credits) < credits_least)) begin
        credits_least = int'(credits);
        first_credits_least = edges;
      end
      if (int'(outstanding) > outstanding_most) begin
        outstanding_most = int'(outstanding);
        first_outstanding_most = edges;
      end
      if (int'(credit_return_held) > return_most) begin
        return_most = int'(credit_return_held);
      end

      // Flag an overflow at once
      if (tiles_held > 1) begin
        $error("link_monitor: %m: buffer holds %0d tiles at edge %0d", tiles_held, edges);
      end
    end
  end

  // Report the occupancy at the end of the run
  final begin
    $display("link_monitor: %m: cycles %0d", cycles);
    $display("link_monitor: %m: buffer tiles held at most %0d, waiting %0d cycles (first at edge %0d), longest wait %0d",
             tiles_held_most, waiting_cycles, first_wait, wait_run_longest);
    $display("link_monitor: %m: buffer upper half sending a second beat %0d cycles", second_cycles);
    $display("link_monitor: %m: beat register beats at most %0d, first %0d, CLEAR %0d, refill %0d, second %0d",
             beats_most, beat_cycles[BEAT_FIRST], beat_cycles[BEAT_CLEAR], beat_cycles[BEAT_REFILL], beat_cycles[BEAT_SECOND]);
    $display("link_monitor: %m: credits at least %0d (first at edge %0d), held credit returns at most %0d",
             credits_least, first_credits_least, return_most);
    $display("link_monitor: %m: outstanding tiles at most %0d (first at edge %0d)", outstanding_most, first_outstanding_most);
  end

endmodule
