// Gating monitor fault case

module gating_monitor_fault;

  string fault;

  // Hold one macro control for a single cycle
  // +gating_fault chooses the fault: bank_idle clocks bank 3 of slice 0 without a read, level1_idle clocks
  // level-1 macro 1 without a read, and bank_skip leaves bank 5 of slice 0 out of a write that changes it.
  initial begin
    if (!$value$plusargs("gating_fault=%s", fault)) begin
      fault = "bank_idle";
    end
    wait (hiz_tb.dut.u_slice0.rst_n === 1'b1);
    case (fault)
      "bank_idle": begin
        do @(negedge hiz_tb.dut.clock);
        while (!((hiz_tb.dut.u_slice0.bank_read === 1'b1) && (hiz_tb.dut.u_slice0.write_valid === 1'b0)));
        force hiz_tb.dut.u_slice0.g_bank[3].u_bank.u_macro.ce_in = 1'b0;
        $display("gating-monitor-fault: bank 3 of slice 0 clocked without a read at %0t", $realtime);
        @(negedge hiz_tb.dut.clock);
        release hiz_tb.dut.u_slice0.g_bank[3].u_bank.u_macro.ce_in;
      end
      "level1_idle": begin
        do @(negedge hiz_tb.dut.clock);
        while (!((hiz_tb.dut.u_level1.read_enable[1] === 1'b1) && (hiz_tb.dut.refill_read === 1'b0)));
        force hiz_tb.dut.u_level1.g_macro[1].u_ram.u_macro.ren_in = 1'b0;
        $display("gating-monitor-fault: level-1 macro 1 clocked without a read at %0t", $realtime);
        @(negedge hiz_tb.dut.clock);
        release hiz_tb.dut.u_level1.g_macro[1].u_ram.u_macro.ren_in;
      end
      "bank_skip": begin
        do @(negedge hiz_tb.dut.clock);
        while (!((hiz_tb.dut.u_slice0.write_valid === 1'b1) && (hiz_tb.dut.u_slice0.write_banks[5] === 1'b1)));
        force hiz_tb.dut.u_slice0.g_bank[5].u_bank.enable = 1'b0;
        $display("gating-monitor-fault: bank 5 of slice 0 left out of a write at %0t", $realtime);
        @(negedge hiz_tb.dut.clock);
        release hiz_tb.dut.u_slice0.g_bank[5].u_bank.enable;
      end
      default: begin
        $fatal(1, "gating-monitor-fault: unknown fault %s", fault);
      end
    endcase
  end

endmodule
