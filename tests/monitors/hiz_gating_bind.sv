// Gated macro monitor binding

bind hiz_leaf_bank hiz_macro_edge_monitor u_edge_monitor (
  .clock       (clk),
  .macro_clock (u_macro.clk),
  .enable      (u_macro.ce_in),
  .write       (u_macro.we_in),
  .fresh       ()
);

bind hiz_l1_ram hiz_macro_edge_monitor u_edge_monitor (
  .clock       (clock),
  .macro_clock (u_macro.rclk),
  .enable      (u_macro.ren_in),
  .write       (1'b0),
  .fresh       ()
);

bind hiz_leaf_bank hiz_bank_word_monitor u_word_monitor (
  .clock      (clk),
  .enable     (enable),
  .write      (write),
  .address    (address),
  .write_data (write_data),
  .memory     (u_macro.memory)
);

bind hiz_slice hiz_bank_use_monitor u_bank_use_monitor (
  .clk            (clk),
  .rst_n          (rst_n),
  .merge_valid    (merge_valid),
  .lane_from_bank (u_merge.lane_from_bank),
  .bank_fresh     ({g_bank[7].u_bank.u_edge_monitor.fresh, g_bank[6].u_bank.u_edge_monitor.fresh,
                    g_bank[5].u_bank.u_edge_monitor.fresh, g_bank[4].u_bank.u_edge_monitor.fresh,
                    g_bank[3].u_bank.u_edge_monitor.fresh, g_bank[2].u_bank.u_edge_monitor.fresh,
                    g_bank[1].u_bank.u_edge_monitor.fresh, g_bank[0].u_bank.u_edge_monitor.fresh})
);

bind hiz_top hiz_level1_use_monitor u_level1_use_monitor (
  .clock          (clock),
  .reset          (reset),
  .macro_fresh    ({u_level1.g_macro[3].u_ram.u_edge_monitor.fresh, u_level1.g_macro[2].u_ram.u_edge_monitor.fresh,
                    u_level1.g_macro[1].u_ram.u_edge_monitor.fresh, u_level1.g_macro[0].u_ram.u_edge_monitor.fresh}),
  .refill_read    (refill_read),
  .read_valid     (u_query.read_valid),
  .read_alternate (u_query.read_alternate),
  .read_slice     (u_query.read_slice),
  .read_half      (u_query.read_half),
  .read_cleared   (read_cleared)
);

bind hiz_slice hiz_bank_idle_monitor u_bank_idle_monitor (
  .clk         (clk),
  .rst_n       (rst_n),
  .write_valid (write_valid),
  .refill      (refill),
  .bank_read   (bank_read),
  .bank_enable (bank_enable)
);
