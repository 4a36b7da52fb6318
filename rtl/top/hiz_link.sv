// Slice link

module hiz_link (
  input  logic               clock,
  input  logic               reset,
  input  logic               slice_reset,
  input  logic [1:0][1:0]    port_kind,
  input  logic [1:0][9:0]    port_index,
  input  logic [1:0][15:0]   port_mask,
  input  logic [1:0][511:0]  port_quads,
  input  logic               start,
  input  logic               start_tile,
  input  logic [1:0]         start_source,
  input  logic               enter,
  input  logic               enter_source,
  input  logic               refill_first,
  input  logic               refill_second,
  input  logic [7:0]         refill_address,
  input  logic [31:0]        refill_low,
  input  logic [31:0]        refill_high,
  input  logic               credit_return,
  input  logic               update_arrived,
  output logic               buffer_waiting,
  output logic               buffer_second,
  output logic               credit_ready,
  output logic               link_idle,
  output logic               link_empty,
  output logic               pkt_valid,
  output logic [281:0]       pkt_data
);

  localparam logic [1:0] SOURCE_PORT0 = 2'd1;
  localparam logic [1:0] SOURCE_PORT1 = 2'd2;

  localparam logic [1:0] BEAT_FIRST = 2'd0;
  localparam logic [1:0] BEAT_REFILL = 2'd2;
  localparam logic [1:0] BEAT_SECOND = 2'd3;

  localparam logic [2:0] CREDITS = 3'd4;

  logic [1:0][7:0] port_address;

  logic [7:0]   buffer_address;
  logic [15:0]  buffer_mask;
  logic [511:0] buffer_quads;

  logic [1:0]   source_kind;
  logic [7:0]   source_address;
  logic [15:0]  source_mask;
  logic [255:0] source_quads;
  logic         refill;

  logic [1:0]   link_kind;
  logic [7:0]   link_address;
  logic [15:0]  link_mask;
  logic [255:0] link_quads;

  logic         credit_return_held;
  logic [2:0]   credits;
  logic [3:0]   outstanding;

  // Map tile index to local address
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      port_address[p] = {port_index[p][9:6], port_index[p][4:1]};
    end
  end

  // Hold one whole tile
  // A tile waits here for its link, and also stays here for one cycle after it starts, to send its second beat.
  always_ff @(posedge clock) begin
    if (reset) begin
      buffer_waiting <= 1'b0;
      buffer_second <= 1'b0;
    end else begin
      buffer_waiting <= (enter || buffer_waiting) && !start;
      buffer_second <= start_tile;
    end
  end

  // Keep the second refill bound of a word where a second beat would be
  always_ff @(posedge clock) begin
    if (enter) begin
      buffer_address <= enter_source ? port_address[1] : port_address[0];
      buffer_mask <= enter_source ? port_mask[1] : port_mask[0];
      buffer_quads <= enter_source ? port_quads[1] : port_quads[0];
    end else if (refill_first) begin
      buffer_quads[287:256] <= refill_high;
    end
  end

  // Select the first beat
  always_comb begin
    case (start_source)
      SOURCE_PORT0: begin
        source_kind = port_kind[0];
        source_address = port_address[0];
        source_mask = port_mask[0];
        source_quads = port_quads[0][255:0];
      end
      SOURCE_PORT1: begin
        source_kind = port_kind[1];
        source_address = port_address[1];
        source_mask = port_mask[1];
        source_quads = port_quads[1][255:0];
      end
      default: begin
        source_kind = BEAT_FIRST;
        source_address = buffer_address;
        source_mask = buffer_mask;
        source_quads = buffer_quads[255:0];
      end
    endcase
  end

  // Drive the link register
  // Second beats and refill beats share the path from the buffer's upper half.
  assign refill = refill_first || refill_second;

  always_ff @(posedge clock) begin
    if (reset) begin
      pkt_valid <= 1'b0;
    end else begin
      pkt_valid <= start || buffer_second || refill;
    end
  end

  always_ff @(posedge clock) begin
    if (start) begin
      link_kind <= source_kind;
    end else if (refill) begin
      link_kind <= BEAT_REFILL;
    end else begin
      link_kind <= BEAT_SECOND;
    end
    link_address <= start ? source_address : refill_address;
    link_mask <= source_mask;
    link_quads[255:32] <= start ? source_quads[255:32] : buffer_quads[511:288];
    if (start) begin
      link_quads[31:0] <= source_quads[31:0];
    end else if (refill_first) begin
      link_quads[31:0] <= refill_low;
    end else begin
      link_quads[31:0] <= buffer_quads[287:256];
    end
  end

  assign pkt_data = {link_kind, link_address, link_mask, link_quads};

  // Count credits
  always_ff @(posedge clock) begin
    if (reset) begin
      credit_return_held <= 1'b0;
    end else begin
      credit_return_held <= credit_return;
    end
  end

  always_ff @(posedge clock) begin
    if (reset || slice_reset) begin
      credits <= CREDITS;
    end else begin
      credits <= credits - 3'(start) + 3'(credit_return_held);
    end
  end

  // Count tiles without an update
  always_ff @(posedge clock) begin
    if (reset || slice_reset) begin
      outstanding <= 4'd0;
    end else begin
      outstanding <= outstanding + 4'(start_tile) - 4'(update_arrived);
    end
  end

  assign credit_ready = (credits != 3'd0);

  // Count a tile as arrived once its update is in the top's update register
  assign link_idle = !buffer_waiting && !buffer_second && (credits == CREDITS) && (outstanding == 4'(update_arrived));

  // Count a link as empty once its tiles have arrived, whatever credits are still out
  assign link_empty = !buffer_waiting && !buffer_second && (outstanding == 4'(update_arrived));

  // Check the link rules
  a_start_free: assert property (@(posedge clock) disable iff (reset) start |-> credit_ready && !buffer_second);
  a_enter_free: assert property (@(posedge clock) disable iff (reset) enter |-> !buffer_waiting);
  a_no_overflow: assert property (@(posedge clock) disable iff (reset || slice_reset) !(credit_return_held && credits == CREDITS));
  a_refill_alone: assert property (@(posedge clock) disable iff (reset) refill |-> !start && !buffer_second && !enter);

endmodule
