// CLEAR barrier

module hiz_clear_barrier (
  input  logic             clock,
  input  logic             reset,
  input  logic [1:0]       port_valid,
  input  logic [1:0]       port_tile,
  input  logic [1:0][31:0] port_pair,
  input  logic [3:0]       link_idle,
  input  logic [3:0]       link_empty,
  input  logic [1:0]       hold_after,
  input  logic             clear_go,
  input  logic             clear_source,
  output logic             clear_ready,
  output logic             drained,
  output logic [31:0]      clear_pair
);

  localparam logic [31:0] FULL_RANGE = 32'hFFFF_0000;

  // Release a CLEAR once every earlier update has reached the top
  // The CLEAR then overrides the level-1 writes of that cycle and the held level-2 updates.
  assign clear_ready = !(|port_tile) && (&link_idle);

  // Finish the drain in the cycle that writes the last update
  // An update in the update register lands in level 1 at the end of this cycle, and in level 2 unless its
  // port must hold it, so the clamps can close in the next cycle.
  assign drained = !(|port_tile) && (&link_empty) && !(|port_valid) && !(|hold_after);

  // Keep the last CLEAR pair
  always_ff @(posedge clock) begin
    if (reset) begin
      clear_pair <= FULL_RANGE;
    end else if (clear_go) begin
      clear_pair <= clear_source ? port_pair[1] : port_pair[0];
    end
  end

endmodule
