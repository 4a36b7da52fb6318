// Link buffer pool monitor

module hiz_link_pool_monitor (
  input logic       clock,
  input logic       reset,
  input logic [3:0] buffer_waiting,
  input logic [3:0] buffer_second
);

  int waiting_most;
  int second_most;

  initial begin
    waiting_most = 0;
    second_most = 0;
  end

  // Count the links that hold a waiting tile or send a second beat in one cycle
  always @(posedge clock) begin
    #0;
    if (!reset) begin
      if ($countones(buffer_waiting) > waiting_most) begin
        waiting_most = $countones(buffer_waiting);
      end
      if ($countones(buffer_second) > second_most) begin
        second_most = $countones(buffer_second);
      end
    end
  end

  final begin
    $display("link_pool_monitor: %m: links with a waiting tile at once at most %0d, sending a second beat at most %0d",
             waiting_most, second_most);
  end

endmodule
