// Link monitor fault case

module link_monitor_fault;

  // Force a waiting tile beside a second beat in link 0
  // The buffer holds one tile, so the monitor must report two and end the run with an error.
  initial begin
    wait (hiz_tb.dut.g_link[0].u_link.pkt_valid === 1'b1);
    @(negedge hiz_tb.dut.clock);
    force hiz_tb.dut.g_link[0].u_link.buffer_waiting = 1'b1;
    force hiz_tb.dut.g_link[0].u_link.buffer_second = 1'b1;
    $display("link-monitor-fault: link 0 forced to hold two tiles");
    @(negedge hiz_tb.dut.clock);
    @(negedge hiz_tb.dut.clock);
    release hiz_tb.dut.g_link[0].u_link.buffer_waiting;
    release hiz_tb.dut.g_link[0].u_link.buffer_second;
  end

endmodule
