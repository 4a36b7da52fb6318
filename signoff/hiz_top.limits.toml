# Sebastopol-HZ top level: the specification's limits

kind = "block"
kit = "asap7"

# Twice the estimate of 15,000 cells, because synthesis settings alone move the count by half
cells = 30000

[timing]

# Core clock 1.06 GHz, in the functional modes only
[[timing.clock]]
name = "core_clk"
modes = ["func_on", "func_off"]
period_ns = 0.9433
uncertainty_ns = [0.008, 0.030]

# Scan clock 100 MHz, asynchronous, used for shift only
[[timing.clock]]
name = "scan_clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Footprint ports from shader export
[[timing.port]]
name = "fp*"
modes = ["func_on", "func_off"]
input_ns = [0.0, 0.420]

# Cull queries
[[timing.port]]
name = "qry_*"
modes = ["func_on", "func_off"]
input_ns = [0.0, 0.520]

# Query results
[[timing.port]]
name = "res_*"
modes = ["func_on", "func_off"]
output_ns = [0.0, 0.470]

# Power handshake, both ways
[[timing.port]]
name = "pwr_*"
modes = ["func_on", "func_off"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# 3% at 1.25 times the workload's power is 2.4% at the workload's power.
# The top takes 1.6% of it and the slice 0.8%, since their drops on VDD_SW add.
[limits]
ir_drop_pct = 1.6

# The top routes on M1 to M7
[routing]
top_layer = "M7"

# Estimated power of each level-1 macro at the sustained full-rate workload
[power]
macro_mw.fakeregfile_128x64 = 1.2

# Two tiles a cycle on non-overlapping footprints: tiles accepted per 1,000 cycles
# in the workload's steady-state window, printed as 'FIGURE tiles_per_kcycle N'
[[goal]]
figure = "bench_tiles_per_kcycle"
min = 2000

# Visible to queries within 12 cycles: the longest accept-to-visible latency
# of any run, printed as 'FIGURE visible_cycles N'
[[goal]]
figure = "bench_max_visible_cycles"
max = 12

# L outline from four slices at 54% partition utilization: each quadrant holds two
# slices side by side with their channel and edges, over the top's strip, and the
# northeast quadrant is notched (bounding box about 201.5 x 2 by 217.6 x 2 um)
[[goal]]
figure = "die_area_um2"
max = 176000
