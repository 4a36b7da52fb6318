// Slice power control

module hiz_power (
  input  logic       clock,
  input  logic       reset,
  input  logic       pwr_req,
  output logic       pwr_ack,
  input  logic       drained,
  output logic       ports_open_next,
  output logic       clamp_closed,
  output logic       slice_clock_enable,
  output logic       slice_reset,
  output logic       refill_read,
  output logic [6:0] refill_word,
  output logic       refill_first,
  output logic       refill_second,
  output logic [7:0] refill_address
);

  typedef enum logic [3:0] {
    STATE_OFF,
    STATE_WAKE,
    STATE_OPEN,
    STATE_REFILL,
    STATE_DONE,
    STATE_ON,
    STATE_DRAIN,
    STATE_CLAMP,
    STATE_CLOCK_OFF,
    STATE_SLICE_RESET
  } state_t;

  localparam logic [8:0] WAKE_LAST = 9'd7;
  localparam logic [8:0] REFILL_LAST = 9'd256;

  state_t     state;
  logic       refill_needed;
  logic [8:0] count;
  logic       refilling;

  // Step through the power sequence
  // The request pin is read only in the off and on states, so a change in mid-sequence waits for its end.
  // In reset, the refill flag takes the same sample of the request pin as the acknowledge, and the off state
  // wakes while the acknowledge is low: a block that leaves reset with pwr_ack low powers the slices up
  // without a refill whatever the pin does from then on, and one that leaves it with pwr_ack high stays off
  // until the pin is sampled low. The power state and pwr_ack so never rest on two different samples.
  always_ff @(posedge clock) begin
    if (reset) begin
      state <= STATE_OFF;
      clamp_closed <= 1'b1;
      slice_clock_enable <= 1'b0;
      slice_reset <= 1'b1;
      refill_needed <= pwr_req;
      count <= 9'd0;
    end else begin
      case (state)
        STATE_OFF: begin
          count <= 9'd0;
          if (!pwr_req || !pwr_ack) begin
            state <= STATE_WAKE;
            slice_clock_enable <= 1'b1;
          end
        end
        STATE_WAKE: begin
          count <= count + 9'd1;
          if (count == WAKE_LAST) begin
            state <= STATE_OPEN;
            slice_reset <= 1'b0;
            clamp_closed <= 1'b0;
          end
        end
        STATE_OPEN: begin
          count <= 9'd0;
          state <= refill_needed ? STATE_REFILL : STATE_ON;
        end
        STATE_REFILL: begin
          count <= count + 9'd1;
          if (count == REFILL_LAST) begin
            state <= STATE_DONE;
            refill_needed <= 1'b0;
          end
        end
        STATE_DONE: begin
          state <= STATE_ON;
        end
        STATE_ON: begin
          if (pwr_req) begin
            state <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          if (drained) begin
            state <= STATE_CLAMP;
            clamp_closed <= 1'b1;
          end
        end
        STATE_CLAMP: begin
          state <= STATE_CLOCK_OFF;
          slice_clock_enable <= 1'b0;
        end
        STATE_CLOCK_OFF: begin
          state <= STATE_SLICE_RESET;
          slice_reset <= 1'b1;
        end
        // Slice reset, and any unused code
        default: begin
          state <= STATE_OFF;
          refill_needed <= 1'b1;
        end
      endcase
    end
  end

  // Acknowledge the handshake
  // In reset the acknowledge follows the request pin through this register alone.
  always_ff @(posedge clock) begin
    if (reset) begin
      pwr_ack <= pwr_req;
    end else if (state == STATE_SLICE_RESET) begin
      pwr_ack <= 1'b1;
    end else if (state == STATE_REFILL && count == REFILL_LAST) begin
      pwr_ack <= 1'b0;
    end
  end

  // Open the ports from the next cycle
  always_comb begin
    case (state)
      STATE_ON: ports_open_next = !pwr_req;
      STATE_OPEN: ports_open_next = !refill_needed;
      STATE_DONE: ports_open_next = 1'b1;
      default: ports_open_next = 1'b0;
    endcase
  end

  // Time the refill beats
  // Reads fall on even steps, and each read word gives the beats of the two following steps.
  assign refilling = (state == STATE_REFILL);
  assign refill_read = refilling && !count[8] && !count[0];
  assign refill_word = count[7:1];
  assign refill_first = refilling && count[0];
  assign refill_second = refilling && !count[0] && (count != 9'd0);

  always_ff @(posedge clock) begin
    refill_address <= count[7:0];
  end

endmodule
