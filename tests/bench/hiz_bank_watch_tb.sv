// Idle macro watch of the top

`timescale 1ns/1ps

// Watch state shared with the bound monitors
package hiz_bank_watch_pkg;

  // Quiet windows
  // A packet's last macro access is its update's level-1 write, which a tile query accepted W = 24 cycles
  // after the packet must see when it reads level 1 a cycle later, so no packet touches a macro 26 cycles
  // after it is accepted. The drain bound (14 cycles) and the wake after reset (3 synchronizer edges and 8
  // cycles) are shorter, and the refill ends while pwr_ack is still high.
  localparam int PORT_QUIET_CYCLES = 32;

  // A query reads level 1 only in the cycle after it is accepted.
  localparam int QUERY_QUIET_CYCLES = 8;

  logic clock;
  logic leaf_idle;
  logic level1_idle;

endpackage

// Check that a leaf bank takes no enabled edge while the block is idle
module hiz_leaf_bank_watch (
  input logic clock,
  input logic enable
);
  import hiz_bank_watch_pkg::*;

  longint unsigned idle_edges = 0;
  longint unsigned errors = 0;

  // Count the edges of the core clock checked while idle
  always @(posedge hiz_bank_watch_pkg::clock) begin
    if (leaf_idle === 1'b1) begin
      idle_edges++;
    end
  end

  // Check every edge of the bank's own clock
  always @(posedge clock) begin
    if ((leaf_idle === 1'b1) && (enable !== 1'b0)) begin
      errors++;
      $error("bank_watch: %m: leaf bank clocked with ce_in %b while idle at %0t", enable, $realtime);
    end
  end

  final begin
    if ($test$plusargs("watch_report")) begin
      $display("bank_watch: %m: leaf idle edges %0d, errors %0d", idle_edges, errors);
    end
  end

endmodule

// Check that a level-1 macro is neither read nor written while the block is idle
module hiz_level1_watch (
  input logic read_clock,
  input logic read_enable,
  input logic write_clock,
  input logic write_enable
);
  import hiz_bank_watch_pkg::*;

  longint unsigned idle_edges = 0;
  longint unsigned errors = 0;

  // Count the edges of the core clock checked while idle
  always @(posedge hiz_bank_watch_pkg::clock) begin
    if (level1_idle === 1'b1) begin
      idle_edges++;
    end
  end

  // Check every edge of both macro clocks
  always @(posedge read_clock) begin
    if ((level1_idle === 1'b1) && (read_enable !== 1'b0)) begin
      errors++;
      $error("bank_watch: %m: level-1 macro read with ren_in %b while idle at %0t", read_enable, $realtime);
    end
  end

  always @(posedge write_clock) begin
    if ((level1_idle === 1'b1) && (write_enable !== 1'b0)) begin
      errors++;
      $error("bank_watch: %m: level-1 macro written with wen_in %b while idle at %0t", write_enable, $realtime);
    end
  end

  final begin
    if ($test$plusargs("watch_report")) begin
      $display("bank_watch: %m: level-1 idle edges %0d, errors %0d", idle_edges, errors);
    end
  end

endmodule

// Bind a watch into every macro
bind fakeram_256x64 hiz_leaf_bank_watch u_idle_watch (
  .clock  (clk),
  .enable (ce_in)
);

bind fakeregfile_128x64 hiz_level1_watch u_idle_watch (
  .read_clock   (rclk),
  .read_enable  (ren_in),
  .write_clock  (wclk),
  .write_enable (wen_in)
);

module hiz_bank_watch_tb;
  import hiz_bank_watch_pkg::*;

  hiz_tb u_tb ();

  string watch = "idle";
  logic port_active;
  logic query_active;
  int port_quiet = 0;
  int query_quiet = 0;
  longint unsigned leaf_idle_cycles = 0;
  longint unsigned level1_idle_cycles = 0;

  initial begin
    void'($value$plusargs("watch=%s", watch));
    if (watch != "idle") begin
      $fatal(1, "bank_watch: unknown watch %s", watch);
    end
    $display("bank_watch: leaf banks checked after %0d quiet port cycles, level-1 macros also after %0d without a query",
             PORT_QUIET_CYCLES, QUERY_QUIET_CYCLES);
  end

  // Find activity in the current cycle
  // Queries read only level 1 and level 2, so they count for the level-1 macros alone.
  always_comb begin
    port_active = (u_tb.rst_n !== 1'b1) || (u_tb.fp0_valid !== 1'b0) || (u_tb.fp1_valid !== 1'b0)
                  || (u_tb.pwr_req !== 1'b0) || (u_tb.pwr_ack !== 1'b0);
    query_active = (u_tb.qry_valid !== 1'b0);
  end

  // Count quiet cycles up to each window
  always @(posedge u_tb.clk or negedge u_tb.rst_n) begin
    if (port_active) begin
      port_quiet <= 0;
    end else if (port_quiet < PORT_QUIET_CYCLES) begin
      port_quiet <= port_quiet + 1;
    end
    if (query_active) begin
      query_quiet <= 0;
    end else if (query_quiet < QUERY_QUIET_CYCLES) begin
      query_quiet <= query_quiet + 1;
    end
  end

  // Publish the idle flags and the core clock
  // A flag holds in the cycle that ends at an edge when that cycle and the window before it were quiet.
  always_comb begin
    hiz_bank_watch_pkg::clock = u_tb.clk;
    hiz_bank_watch_pkg::leaf_idle = !port_active && (port_quiet >= PORT_QUIET_CYCLES);
    hiz_bank_watch_pkg::level1_idle = hiz_bank_watch_pkg::leaf_idle && !query_active
                                      && (query_quiet >= QUERY_QUIET_CYCLES);
  end

  // Count idle cycles
  always @(posedge u_tb.clk) begin
    if (hiz_bank_watch_pkg::leaf_idle === 1'b1) begin
      leaf_idle_cycles++;
    end
    if (hiz_bank_watch_pkg::level1_idle === 1'b1) begin
      level1_idle_cycles++;
    end
  end

  // Fail a run that never reached an idle window
  final begin
    if ($test$plusargs("watch_report")) begin
      $display("bank_watch: leaf idle cycles %0d, level-1 idle cycles %0d", leaf_idle_cycles, level1_idle_cycles);
    end
    if ((leaf_idle_cycles == 0) || (level1_idle_cycles == 0)) begin
      $error("bank_watch: no idle window checked (leaf %0d, level-1 %0d cycles)", leaf_idle_cycles,
             level1_idle_cycles);
    end
  end

endmodule
