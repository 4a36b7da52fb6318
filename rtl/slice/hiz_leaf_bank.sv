// Leaf bank wrapper

module hiz_leaf_bank (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic bank_clock;

  // Clock the bank only when it is accessed
  // The macro charges its clock pin on every edge, and its read data after an idle cycle is never used.
  hiz_clock_gate u_gate (
    .clock       (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clock (bank_clock)
  );

  fakeram_256x64 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (bank_clock),
    .ce_in   (enable)
  );

endmodule
