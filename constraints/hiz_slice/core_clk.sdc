# Core clock

# Take the period of the speed grade, which the build and the sign-off configuration set.
create_clock -name core_clk -period $::env(CORE_PERIOD_PS) [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Keep clock edges under 80 ps (under 9.2% of the period at either grade) on every pin of the tree, so that slew
# adds little to the 30 ps of uncertainty; the leaves are built to 55 ps.
set_max_transition -clock_path 80 [get_clocks core_clk]
