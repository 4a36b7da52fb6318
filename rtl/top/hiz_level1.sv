// Level-1 bounds and cleared flags

module hiz_level1 (
  input  logic             clock,
  input  logic             test_enable,
  input  logic             reset,
  input  logic             clear,
  input  logic [3:0]       update_valid,
  input  logic [3:0][7:0]  update_address,
  input  logic [3:0][31:0] update_bound,
  input  logic             query_read,
  input  logic [1:0]       query_slice,
  input  logic [6:0]       query_word,
  input  logic             query_half,
  input  logic             refill_read,
  input  logic [6:0]       refill_word,
  output logic [3:0][63:0] read_data,
  output logic [3:0][1:0]  read_cleared
);

  logic [3:0][255:0] cleared;
  logic [6:0]        word;
  logic [3:0][1:0]   word_cleared;
  logic [3:0]        read_enable;
  logic [3:0][63:0]  write_data;
  logic [3:0][63:0]  write_mask;

  // Set every flag on CLEAR, drop a flag on its write
  always_ff @(posedge clock) begin
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 256; i++) begin
        if (reset || clear) begin
          cleared[s][i] <= 1'b1;
        end else if (update_valid[s] && (update_address[s] == 8'(i))) begin
          cleared[s][i] <= 1'b0;
        end
      end
    end
  end

  // Share the read port with the refill
  assign word = refill_read ? refill_word : query_word;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      word_cleared[s] = cleared[s][{word, 1'b1} -: 2];
    end
  end

  // Read only words that hold a written tile
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      if (refill_read) begin
        read_enable[s] = !(&word_cleared[s]);
      end else begin
        read_enable[s] = query_read && (query_slice == 2'(s)) && !word_cleared[s][query_half];
      end
    end
  end

  // Keep the flags of the read word
  always_ff @(posedge clock) begin
    read_cleared <= word_cleared;
  end

  // Write one half of a word
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      write_data[s] = {update_bound[s], update_bound[s]};
      write_mask[s] = update_address[s][0] ? {{32{1'b1}}, {32{1'b0}}} : {{32{1'b0}}, {32{1'b1}}};
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_macro
    hiz_l1_ram u_ram (
      .clock         (clock),
      .test_enable   (test_enable),
      .read_enable   (read_enable[s]),
      .read_address  (word),
      .read_data     (read_data[s]),
      .write_enable  (update_valid[s]),
      .write_address (update_address[s][7:1]),
      .write_data    (write_data[s]),
      .write_mask    (write_mask[s])
    );
  end

endmodule
