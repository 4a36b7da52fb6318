// Slice partition with free outputs

module hiz_slice (
  input          clk,
  input          rst_n,
  input          scan_en,
  input  [5:0]   scan_in,
  output [5:0]   scan_out,
  input          pkt_valid,
  input  [281:0] pkt_data,
  output         upd_credit,
  output         upd_valid,
  output [7:0]   upd_addr,
  output [31:0]  upd_bound
);

  // Drive every output freely
  assign scan_out = $anyseq;
  assign upd_credit = $anyseq;
  assign upd_valid = $anyseq;
  assign upd_addr = $anyseq;
  assign upd_bound = $anyseq;
endmodule
