// Gated macro read monitor

// Track the last edge of a gated macro clock
// A macro whose clock was held by its gate keeps its last read data, so that data is fresh only when the
// last macro edge fell on the last edge of the ungated clock and was a read.
module hiz_macro_edge_monitor (
  input  logic clock,
  input  logic macro_clock,
  input  logic enable,
  input  logic write,
  output logic fresh
);

  realtime clock_time;
  realtime macro_time;
  logic    macro_read;

  initial begin
    clock_time = -1.0;
    macro_time = -2.0;
    macro_read = 1'b0;
  end

  always @(posedge clock) begin
    clock_time <= $realtime;
  end

  always @(posedge macro_clock) begin
    macro_time <= $realtime;
    macro_read <= (enable === 1'b1) && (write !== 1'b1);
  end

  assign fresh = (macro_time == clock_time) && macro_read;

endmodule

// Check every lane that takes leaf bank data
module hiz_bank_use_monitor (
  input logic        clk,
  input logic        rst_n,
  input logic        merge_valid,
  input logic [15:0] lane_from_bank,
  input logic [7:0]  bank_fresh
);

  longint unsigned uses;
  longint unsigned errors;

  initial begin
    uses = 0;
    errors = 0;
  end

  // Check each lane in a merge cycle
  always @(posedge clk) begin
    if (rst_n && (merge_valid === 1'b1)) begin
      for (int q = 0; q < 16; q++) begin
        if (lane_from_bank[q] === 1'b1) begin
          uses++;
          if (bank_fresh[q / 2] !== 1'b1) begin
            errors++;
            $error("gating_monitor: %m: lane %0d takes bank %0d data after an edge without a read at %0t",
                   q, q / 2, $realtime);
          end
        end
      end
    end
  end

  final begin
    if (!$test$plusargs("monitor_quiet")) begin
      $display("gating_monitor: %m: bank data uses %0d, errors %0d", uses, errors);
    end
  end

endmodule

// Check every tile query and refill half that takes level-1 data
// The refill reads a word in one cycle and sends both halves of every macro's word in the next.
module hiz_level1_use_monitor (
  input logic            clock,
  input logic            reset,
  input logic [3:0]      macro_fresh,
  input logic            refill_read,
  input logic            read_valid,
  input logic            read_alternate,
  input logic [1:0]      read_slice,
  input logic            read_half,
  input logic [3:0][1:0] read_cleared
);

  logic            refill_send;
  longint unsigned query_uses;
  longint unsigned refill_uses;
  longint unsigned errors;

  initial begin
    refill_send = 1'b0;
    query_uses = 0;
    refill_uses = 0;
    errors = 0;
  end

  always @(posedge clock) begin
    refill_send <= (refill_read === 1'b1);
  end

  // Check the query in its read stage
  always @(posedge clock) begin
    if ((reset === 1'b0) && (read_valid === 1'b1) && (read_alternate === 1'b0)
        && (read_cleared[read_slice][read_half] === 1'b0)) begin
      query_uses++;
      if (macro_fresh[read_slice] !== 1'b1) begin
        errors++;
        $error("gating_monitor: %m: query takes level-1 data of macro %0d after an edge without a read at %0t",
               read_slice, $realtime);
      end
    end
  end

  // Check each refill half that is not cleared
  always @(posedge clock) begin
    if ((reset === 1'b0) && refill_send) begin
      for (int s = 0; s < 4; s++) begin
        for (int h = 0; h < 2; h++) begin
          if (read_cleared[s][h] === 1'b0) begin
            refill_uses++;
            if (macro_fresh[s] !== 1'b1) begin
              errors++;
              $error("gating_monitor: %m: refill takes level-1 data of macro %0d after an edge without a read at %0t",
                     s, $realtime);
            end
          end
        end
      end
    end
  end

  final begin
    if (!$test$plusargs("monitor_quiet")) begin
      $display("gating_monitor: %m: level-1 query uses %0d, refill uses %0d, errors %0d", query_uses, refill_uses, errors);
    end
  end

endmodule

// Check each bank word after its write cycle
// A bank that the write skips must already hold the write data, and a written bank must hold it too.
module hiz_bank_word_monitor (
  input logic        clock,
  input logic        enable,
  input logic        write,
  input logic [7:0]  address,
  input logic [63:0] write_data,
  input logic [63:0] memory [256]
);

  logic            pending;
  logic            pending_skipped;
  logic [7:0]      pending_address;
  logic [63:0]     pending_data;
  longint unsigned written;
  longint unsigned skipped;
  longint unsigned errors;

  initial begin
    pending = 1'b0;
    written = 0;
    skipped = 0;
    errors = 0;
  end

  // Compare the word one edge after the write cycle
  always @(posedge clock) begin
    if (pending) begin
      if (pending_skipped) begin
        skipped++;
      end else begin
        written++;
      end
      if (memory[pending_address] !== pending_data) begin
        errors++;
        $error("gating_monitor: %m: word %0d holds %h after a %s write cycle of %h at %0t", pending_address,
               memory[pending_address], pending_skipped ? "skipped" : "written", pending_data, $realtime);
      end
    end
    pending <= (write === 1'b1);
    pending_skipped <= (enable !== 1'b1);
    pending_address <= address;
    pending_data <= write_data;
  end

  final begin
    if (!$test$plusargs("monitor_quiet")) begin
      $display("gating_monitor: %m: written words %0d, skipped words %0d, errors %0d", written, skipped, errors);
    end
  end

endmodule

// Check that a bank is enabled only to read, write or refill
// A bank enabled in any other cycle costs a clock edge of the macro for nothing, which its gate exists to save.
module hiz_bank_idle_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic       write_valid,
  input logic       refill,
  input logic       bank_read,
  input logic [7:0] bank_enable
);

  longint unsigned idle;
  longint unsigned errors;

  initial begin
    idle = 0;
    errors = 0;
  end

  // Check each cycle without an access
  always @(posedge clk) begin
    if ((rst_n === 1'b1) && (write_valid !== 1'b1) && (refill !== 1'b1) && (bank_read !== 1'b1)) begin
      idle++;
      if (bank_enable !== 8'd0) begin
        errors++;
        $error("gating_monitor: %m: banks %b enabled in a cycle without an access at %0t", bank_enable, $realtime);
      end
    end
  end

  final begin
    if (!$test$plusargs("monitor_quiet")) begin
      $display("gating_monitor: %m: cycles without an access %0d, errors %0d", idle, errors);
    end
  end

endmodule
