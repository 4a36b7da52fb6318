// Level-2 blocks and bin bound

module hiz_level2 (
  input  logic              clock,
  input  logic              reset,
  input  logic              clear,
  input  logic [31:0]       clear_pair,
  input  logic [3:0]        update_valid,
  input  logic [3:0][7:0]   update_address,
  input  logic [3:0][31:0]  update_bound,
  output logic [31:0][31:0] blocks,
  output logic [31:0]       bin,
  output logic [1:0]        hold_after
);

  localparam logic [31:0] FULL_RANGE = 32'hFFFF_0000;

  logic [3:0][4:0]  update_block;
  logic [3:0]       hold_valid;
  logic [3:0][4:0]  hold_block;
  logic [3:0][31:0] hold_bound;
  logic [1:0]       hold_older;

  logic [3:0]       serve_hold;
  logic [3:0]       serve_update;
  logic [3:0]       keep;
  logic [3:0]       load;

  logic [1:0]       port_valid;
  logic [1:0][4:0]  port_block;
  logic [1:0][31:0] port_bound;
  logic [15:0]      pair_min;
  logic [15:0]      pair_max;
  logic             same_block;
  logic [1:0][31:0] merge_bound;
  logic [1:0][31:0] widened;
  logic             load_all;
  logic [1:0][31:0] write_bound;
  logic [1:0][31:0] write_block;
  logic [15:0]      both_min;
  logic [15:0]      both_max;

  // Map local address to block {by, bx}
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      update_block[s] = {update_address[s][7:5], update_address[s][3:2]};
    end
  end

  // Serve the oldest update of each slice pair
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      int a;
      int b;

      a = 2 * p;
      b = 2 * p + 1;

      serve_hold[a] = hold_valid[a] && (!hold_valid[b] || !hold_older[p]);
      serve_hold[b] = hold_valid[b] && (!hold_valid[a] || hold_older[p]);
      serve_update[a] = !hold_valid[a] && !hold_valid[b] && update_valid[a];
      serve_update[b] = !hold_valid[a] && !hold_valid[b] && !update_valid[a] && update_valid[b];

      port_valid[p] = hold_valid[a] || hold_valid[b] || update_valid[a] || update_valid[b];
      if (serve_hold[a]) begin
        port_block[p] = hold_block[a];
        port_bound[p] = hold_bound[a];
      end else if (serve_hold[b]) begin
        port_block[p] = hold_block[b];
        port_bound[p] = hold_bound[b];
      end else if (serve_update[a]) begin
        port_block[p] = update_block[a];
        port_bound[p] = update_bound[a];
      end else begin
        port_block[p] = update_block[b];
        port_bound[p] = update_bound[b];
      end
    end
  end

  // Hold every update that waits
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      keep[s] = hold_valid[s] && !serve_hold[s];
      load[s] = update_valid[s] && !serve_update[s];
    end
  end

  always_ff @(posedge clock) begin
    for (int s = 0; s < 4; s++) begin
      if (reset || clear) begin
        hold_valid[s] <= 1'b0;
      end else begin
        hold_valid[s] <= keep[s] || load[s];
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int s = 0; s < 4; s++) begin
      if (load[s]) begin
        hold_block[s] <= update_block[s];
        hold_bound[s] <= update_bound[s];
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int p = 0; p < 2; p++) begin
      hold_older[p] <= keep[2 * p + 1] && load[2 * p];
    end
  end

  // Flag a port that holds an update after this cycle
  // A port serves one update a cycle, so any second update or held update waits.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      hold_after[p] = (3'(hold_valid[2 * p]) + 3'(hold_valid[2 * p + 1]) + 3'(update_valid[2 * p])
                       + 3'(update_valid[2 * p + 1])) >= 3'd2;
    end
  end

  // Merge both ports for a shared block
  assign pair_min = (port_bound[1][15:0] < port_bound[0][15:0]) ? port_bound[1][15:0] : port_bound[0][15:0];
  assign pair_max = (port_bound[1][31:16] > port_bound[0][31:16]) ? port_bound[1][31:16] : port_bound[0][31:16];
  assign same_block = port_valid[0] && port_valid[1] && (port_block[0] == port_block[1]);

  // Widen the blocks that the ports hit
  // Port 0 writes the bound of both ports when they hit one block, and a CLEAR reaches every block through it.
  assign merge_bound[0] = same_block ? {pair_max, pair_min} : port_bound[0];
  assign merge_bound[1] = port_bound[1];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [31:0] current;

      current = blocks[port_block[p]];
      widened[p][15:0] = (merge_bound[p][15:0] < current[15:0]) ? merge_bound[p][15:0] : current[15:0];
      widened[p][31:16] = (merge_bound[p][31:16] > current[31:16]) ? merge_bound[p][31:16] : current[31:16];
    end
  end

  assign load_all = reset || clear;
  assign write_bound[0] = load_all ? (reset ? FULL_RANGE : clear_pair) : widened[0];
  assign write_bound[1] = widened[1];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      write_block[0][i] = load_all || (port_valid[0] && (port_block[0] == 5'(i)));
      write_block[1][i] = port_valid[1] && !same_block && (port_block[1] == 5'(i));
    end
  end

  always_ff @(posedge clock) begin
    for (int i = 0; i < 32; i++) begin
      if (write_block[0][i]) begin
        blocks[i] <= write_bound[0];
      end else if (write_block[1][i]) begin
        blocks[i] <= write_bound[1];
      end
    end
  end

  // Widen the bin
  assign both_min = port_valid[0] && port_valid[1] ? pair_min : (port_valid[0] ? port_bound[0][15:0] : port_bound[1][15:0]);
  assign both_max = port_valid[0] && port_valid[1] ? pair_max : (port_valid[0] ? port_bound[0][31:16] : port_bound[1][31:16]);

  always_ff @(posedge clock) begin
    if (reset) begin
      bin <= FULL_RANGE;
    end else if (clear) begin
      bin <= clear_pair;
    end else if (|port_valid) begin
      if (both_min < bin[15:0]) begin
        bin[15:0] <= both_min;
      end
      if (both_max > bin[31:16]) begin
        bin[31:16] <= both_max;
      end
    end
  end

  // Check that no update is dropped
  for (genvar s = 0; s < 4; s++) begin : g_check
    a_no_drop: assert property (@(posedge clock) disable iff (reset || clear) load[s] |-> !keep[s]);
  end

endmodule
