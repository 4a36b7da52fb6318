// Top probes and mutant shadows

module top_check (
  input  logic         clk,
  input  logic         scan_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         fp0_valid,
  input  logic [543:0] fp0_data,
  input  logic         fp1_valid,
  input  logic [543:0] fp1_data,
  input  logic         qry_valid,
  input  logic [1:0]   qry_level,
  input  logic [9:0]   qry_index,
  input  logic         pwr_req,
  output logic         pwr_ack,
  output logic         slice_clock,
  output logic         slice_rst_n,
  output logic         clamp_transparent,
  output logic         reset,
  output logic [3:0]   tile_waits,
  output logic [3:0]   credit_ready,
  output logic         buffer_read,
  output logic         buffer_alike,
  output logic         address_used,
  output logic         address_alike,
  output logic [3:0]   reached
);

  logic [33:0] scan_out;
  logic        fp0_ready;
  logic        fp1_ready;
  logic        qry_ready;
  logic        res_valid;
  logic [1:0]  res_level;
  logic [31:0] res_bound;

  hiz_top dut (
    .clk       (clk),
    .scan_clk  (scan_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .scan_in   (34'd0),
    .scan_out  (scan_out),
    .fp0_valid (fp0_valid),
    .fp0_ready (fp0_ready),
    .fp0_data  (fp0_data),
    .fp1_valid (fp1_valid),
    .fp1_ready (fp1_ready),
    .fp1_data  (fp1_data),
    .qry_valid (qry_valid),
    .qry_ready (qry_ready),
    .qry_level (qry_level),
    .qry_index (qry_index),
    .res_valid (res_valid),
    .res_level (res_level),
    .res_bound (res_bound),
    .pwr_req   (pwr_req),
    .pwr_ack   (pwr_ack)
  );

  // Probe the slice reset, clock and clamps
  assign slice_clock = dut.slice_clock[2];
  assign slice_rst_n = dut.slice_rst_n;
  assign clamp_transparent = dut.clamp_transparent;
  assign reset = dut.reset;

  // Probe each link for a tile that could wait on a credit
  assign tile_waits = dut.buffer_waiting | dut.u_crossbar.accept;
  assign credit_ready = dut.credit_ready;

  // Follow link 1's buffer address as top mutant 1 loads it, in every cycle
  logic [7:0] shadow_buffer_address;

  always_ff @(posedge dut.clock) begin
    shadow_buffer_address <= dut.g_link[1].u_link.enter_source ? dut.g_link[1].u_link.port_address[1]
      : dut.g_link[1].u_link.port_address[0];
  end

  assign buffer_read = dut.start[1] && (dut.start_source[1] != 2'd1) && (dut.start_source[1] != 2'd2);
  assign buffer_alike = (shadow_buffer_address == dut.g_link[1].u_link.buffer_address);

  // Compare the clamped address bit of top mutant 11 where the update register loads it
  assign address_used = dut.clamped_valid[2];
  assign address_alike = (dut.clamped_address[2][2] == dut.slice_address[2][2]);

  // Mark the events that a cover run must reach
  assign reached[0] = dut.update_valid[1];
  assign reached[1] = dut.clear_go;
  assign reached[2] = buffer_read;
  assign reached[3] = pwr_ack && !pwr_req;

endmodule
