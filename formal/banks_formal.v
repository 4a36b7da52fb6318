// Leaf bank write-skip proof harness

module banks_formal (
  input         rst_n,
  input         pkt_valid,
  input [281:0] pkt_data
);

  reg         clk = 1'b0;
  wire [5:0]  rules_met;
  wire [43:0] checks_met;
  wire [3:0]  reached;

  banks_check u_check (
    .clk        (clk),
    .rst_n      (rst_n),
    .pkt_valid  (pkt_valid),
    .pkt_data   (pkt_data),
    .rules_met  (rules_met),
    .checks_met (checks_met),
    .reached    (reached)
  );

  // Run the clock at every other step
  always @($global_clock) begin
    clk <= !clk;
  end

  // Apply the rules, check every bank and cover the events of bank 0
  genvar i;
  generate
    for (i = 0; i < 6; i = i + 1) begin : g_rule
      always @* assume (rules_met[i]);
    end
    for (i = 0; i < 44; i = i + 1) begin : g_check
      always @* assert (checks_met[i]);
    end
    for (i = 0; i < 4; i = i + 1) begin : g_reach
      always @* cover (reached[i]);
    end
  endgenerate

endmodule
