// Slice proof harness

module slice_formal (
  input         clk,
  input         rst_n,
  input         pkt_valid,
  input [281:0] pkt_data
);

  wire [5:0] rules_met;
  wire       start_alike;
  wire [7:0] checks_met;
  wire [3:0] reached;
  reg        first = 1'b1;

  slice_check u_check (
    .clk         (clk),
    .rst_n       (rst_n),
    .pkt_valid   (pkt_valid),
    .pkt_data    (pkt_data),
    .rules_met   (rules_met),
    .start_alike (start_alike),
    .checks_met  (checks_met),
    .reached     (reached)
  );

  always @(posedge clk) begin
    first <= 1'b0;
  end

  // Apply the rules and check every property
  genvar i;
  generate
    for (i = 0; i < 6; i = i + 1) begin : g_rule
      always @* assume (rules_met[i]);
    end
    for (i = 0; i < 8; i = i + 1) begin : g_check
      always @* assert (checks_met[i]);
    end
    for (i = 0; i < 4; i = i + 1) begin : g_reach
      always @* cover (reached[i]);
    end
  endgenerate

  always @* begin
    if (first) begin
      assume (start_alike);
    end
  end

endmodule
