# Sebastopol-HZ slice partition: the specification's limits

kind = "block"
kit = "asap7"

# Twice the estimate of 23,000 cells, because synthesis settings alone move the count by half
cells = 46000

[timing]

# Core clock 1.06 GHz, in the functional modes only
[[timing.clock]]
name = "core_clk"
modes = ["func_on", "func_off"]
period_ns = 0.9433
uncertainty_ns = [0.008, 0.030]

# Scan clock 100 MHz, used for shift only
[[timing.clock]]
name = "scan_clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# 3% at 1.25 times the workload's power is 2.4% at the workload's power.
# The slice takes 0.8% of it and the top 1.6%, since their drops on VDD_SW add.
[limits]
ir_drop_pct = 0.8

# Partitions route on M1 to M6
[routing]
top_layer = "M6"

# Estimated power of each leaf bank at the sustained full-rate workload
[power]
macro_mw.fakeram_256x64 = 1.8

# Outline at the specification's 54% partition utilization: cells, taps and the
# eight banks of the first full pass (about 8,610 um2) over a core of 15,950 um2,
# with the slice's 1.08 um core margin
[[goal]]
figure = "die_area_um2"
max = 16600
