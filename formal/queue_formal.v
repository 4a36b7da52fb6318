// Input queue proof harness

module queue_formal (
  input         clk,
  input         rst_n,
  input         pkt_valid,
  input [281:0] pkt_data
);

  wire [5:0] rules_met;
  wire [7:0] checks_met;
  wire [5:0] reached;

  queue_check u_check (
    .clk        (clk),
    .rst_n      (rst_n),
    .pkt_valid  (pkt_valid),
    .pkt_data   (pkt_data),
    .rules_met  (rules_met),
    .checks_met (checks_met),
    .reached    (reached)
  );

  // Apply the rules and check every property
  genvar i;
  generate
    for (i = 0; i < 6; i = i + 1) begin : g_rule
      always @* assume (rules_met[i]);
    end
    for (i = 0; i < 8; i = i + 1) begin : g_check
      always @* assert (checks_met[i]);
    end
    for (i = 0; i < 6; i = i + 1) begin : g_reach
      always @* cover (reached[i]);
    end
  endgenerate

endmodule
