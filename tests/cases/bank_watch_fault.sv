// Idle macro watch fault case

`timescale 1ns/1ps

module bank_watch_fault;

  string fault = "bank_enable";

  hiz_bank_watch_tb u_watch ();

  // Hold one macro enable high for the whole run
  // +watch_fault chooses it: bank_enable holds the enable of bank 0 of slice 1, as the bank-enable survivor of
  // the mutant draw does, and level1_read holds the read enable of level-1 macro 2.
  initial begin
    void'($value$plusargs("watch_fault=%s", fault));
    case (fault)
      "bank_enable": begin
        force u_watch.u_tb.dut.u_slice1.g_bank[0].u_bank.enable = 1'b1;
        $display("bank-watch-fault: enable of bank 0 of slice 1 held high");
      end
      "level1_read": begin
        force u_watch.u_tb.dut.u_level1.g_macro[2].u_ram.read_enable = 1'b1;
        $display("bank-watch-fault: read enable of level-1 macro 2 held high");
      end
      default: begin
        $fatal(1, "bank-watch-fault: unknown fault %s", fault);
      end
    endcase
  end

endmodule
