# Reset

# rst_n is asserted asynchronously and released through the synchronizer, so it has no clocked budget.
# Bound its path to the synchronizer to one core period instead, and drop the hold check, which has no
# launching edge.
set_max_delay $::env(CORE_PERIOD_PS) -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
