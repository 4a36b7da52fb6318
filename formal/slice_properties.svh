  // Queue occupancy
`ifdef CHECK_QUEUE
  logic [2:0] count_next;
  logic [2:0] count_next_94;
  logic [2:0] count_next_100;

  // Form the next count of the RTL and of both mutants
  always_comb begin
    count_next = dut.u_queue.count;
    count_next_100 = dut.u_queue.count;
    if (!rst_n) begin
      count_next = 3'd0;
      count_next_100 = 3'd0;
    end else if (dut.push && !dut.pop) begin
      count_next = dut.u_queue.count + 3'd1;
      count_next_100 = (dut.u_queue.count + 3'd1) & 3'b101;
    end else if (dut.pop && !dut.push) begin
      count_next = dut.u_queue.count - 3'd1;
      count_next_100 = dut.u_queue.count - 3'd1;
    end
    count_next_94 = count_next & 3'b101;
  end

  assign start_alike = 1'b1;
  assign checks_met[0] = first || (dut.u_queue.count <= 3'd1);
  assign checks_met[1] = (count_next_94 == count_next);
  assign checks_met[2] = (count_next_100 == count_next);
  assign checks_met[7:3] = '1;
`endif

  // Cleared flags of the queue entries under mutant 14
`ifdef CHECK_CLEARED
  logic shadow_cleared [4];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (dut.clear) begin
        shadow_cleared[i] <= 1'b1;
      end else if (dut.push && (dut.u_queue.tail == 2'(i))) begin
        shadow_cleared[i] <= dut.arrival_cleared && !(dut.read && (dut.head_address == dut.beat_address));
      end else if (dut.read && ((dut.head_address | 8'h20) == dut.u_queue.entry_address[i])) begin
        shadow_cleared[i] <= 1'b0;
      end
    end
  end

  // Start both copies of the flags alike
  assign start_alike = !first || ((shadow_cleared[0] == dut.u_queue.entry_cleared[0])
    && (shadow_cleared[1] == dut.u_queue.entry_cleared[1])
    && (shadow_cleared[2] == dut.u_queue.entry_cleared[2])
    && (shadow_cleared[3] == dut.u_queue.entry_cleared[3]));

  // The flag is read only by a tile that starts
  assign checks_met[0] = !dut.read
    || (shadow_cleared[dut.u_queue.head] == dut.u_queue.entry_cleared[dut.u_queue.head]);
  assign checks_met[7:1] = '1;
`endif

  // Credit register under mutant 93
`ifdef CHECK_CREDIT_RESET
  logic shadow_credit;

  always_ff @(posedge clk) begin
    shadow_credit <= dut.pop;
  end

  // Compare only while the clamps are open, which is while the slice reset is released
  assign start_alike = 1'b1;
  assign checks_met[0] = first || !rst_n || (shadow_credit == upd_credit);
  assign checks_met[7:1] = '1;
`endif

  // Merge valid under mutant 6
`ifdef CHECK_MERGE_RESET
  logic shadow_merge_valid;
  logic merged_differs;
  logic partial_differs;

  // Follow the mutant's merge valid and mark its merged register stale where it loads alone
  always_ff @(posedge clk) begin
    shadow_merge_valid <= dut.read;
    if (shadow_merge_valid != dut.merge_valid) begin
      merged_differs <= 1'b1;
    end else if (dut.merge_valid) begin
      merged_differs <= 1'b0;
    end
    partial_differs <= merged_differs;
  end

  assign start_alike = !first || ((shadow_merge_valid == dut.merge_valid) && !merged_differs && !partial_differs);

  // Check every reader of the merge valid and of the merged register
  assign checks_met[0] = !rst_n || (shadow_merge_valid == dut.merge_valid);
  assign checks_met[1] = !(dut.read || (dut.head_valid && dut.head_clear)) || (shadow_merge_valid == dut.merge_valid);
  assign checks_met[2] = !dut.write_valid || !merged_differs;
  assign checks_met[3] = !(dut.merge_valid && dut.u_merge.lane_forward[0]) || !merged_differs;
  assign checks_met[4] = !dut.u_reduce.partial_valid || !partial_differs;
  assign checks_met[7:5] = '1;
`endif

  // CLEAR at the head under top mutant 14
`ifdef CHECK_CLEAR_WAIT
  assign start_alike = 1'b1;
  assign checks_met[0] = first || !(dut.head_valid && dut.head_clear) || !dut.merge_valid;
  assign checks_met[7:1] = '1;
`endif
