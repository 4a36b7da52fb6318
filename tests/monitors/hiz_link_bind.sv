// Link storage monitor binding

bind hiz_link hiz_link_monitor u_link_monitor (.*);

bind hiz_top hiz_link_pool_monitor u_link_pool_monitor (.clock (clock), .reset (reset), .buffer_waiting (buffer_waiting),
  .buffer_second (buffer_second));
