// Leaf bank model that follows one word
//
// Each copy follows the word at one address, chosen freely at the start and held. A write to that address
// loads the followed word, and a read of it returns the followed word; any other read, and the read data
// after a write, is free. followed_read marks read data that is the followed word. The proofs of banks.sby
// read these through the instance hierarchy.

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [7:0]  followed_address;
  logic [63:0] followed_word;
  logic [63:0] other_word;
  logic        followed_read = 1'b0;

  // other_word has no driver, so the proof takes it as a free value in every step.
  always_ff @(posedge clk) begin
    followed_address <= followed_address;
    if (ce_in && we_in) begin
      if (addr_in == followed_address) begin
        followed_word <= wd_in;
      end
      rd_out <= other_word;
      followed_read <= 1'b0;
    end else if (ce_in) begin
      rd_out <= (addr_in == followed_address) ? followed_word : other_word;
      followed_read <= (addr_in == followed_address);
    end else begin
      rd_out <= other_word;
      followed_read <= 1'b0;
    end
  end

endmodule
