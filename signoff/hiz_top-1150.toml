# Sebastopol-HZ top level, 1.15 GHz grade
# Written by scripts/grade_config.py from signoff/hiz_top-1060.toml (make grade-configs); edit that file instead.

include = ["signoff/hiz_top.limits.toml", "signoff/hiz_top-1150.power.toml"]
name = "hiz_top-1150"
design = "build/1150/designs/hiz_top.json"

# Views of the slice, one for each corner from its routed layout
# An early run of the top before the slice is routed can read the floorplan's views instead (-D slice_lef=FILE and so on).
[vars]
slice_lef = "build/1150/hiz_slice/views/hiz_slice.lef"
slice_slow = "build/1150/hiz_slice/views/hiz_slice_slow.lib"
slice_typical = "build/1150/hiz_slice/views/hiz_slice_typical.lib"
slice_fast = "build/1150/hiz_slice/views/hiz_slice_fast.lib"

[files]
synth = "build/1150/hiz_top/synth/synth.v"
def = "build/1150/hiz_top/final.def"
gds = "build/1150/hiz_top/final.gds"

[[mode]]
name = "func_on"
sdc = ["constraints/hiz_top/func_on.sdc"]
vars = { CORE_PERIOD_PS = "869.6" }

[[mode]]
name = "func_off"
sdc = ["constraints/hiz_top/func_off.sdc"]
vars = { CORE_PERIOD_PS = "869.6" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/hiz_top/scan_shift.sdc"]
vars = { CORE_PERIOD_PS = "869.6" }

# Ready outputs are registered at the pins, as the results are
[[timing.port]]
name = "*_ready"
modes = ["func_on", "func_off"]
output_ns = [0.0, 0.470]

# Scan ports take 40% of the mode clock's period
[[timing.port]]
name = "scan_*"
modes = ["func_on", "func_off"]
input_ns = [0.0, 0.347]
output_ns = [0.0, 0.347]

[[timing.port]]
name = "scan_*"
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Functional ports keep their budgets in shift
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# Drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "hiz_slice"
lef = "$slice_lef"
gds = "build/1150/hiz_slice/final.gds"
report = "build/1150/signoff/hiz_slice/report.json"
lib = { slow = "$slice_slow", typical = "$slice_typical", fast = "$slice_fast" }

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow, and the RTL carries only the scan ports"

# Reset release
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func_on", "func_off"]
stages = 2
reason = "asserted asynchronously at the pin and released through the two-stage reset synchronizer"

# In shift the tester holds rst_n high. The synchronizer's two flops are not scan flops, since the floorplan keeps them
# out of the chains.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["scan_shift"]
reason = "rst_n is held inactive through shift, so it launches nothing into the chains"

# Reserved packet bits
[[allow]]
what = "unread_input"
names = ["fp0_data[538]", "fp0_data[539]", "fp0_data[540]", "fp0_data[541]", "fp1_data[538]", "fp1_data[539]", "fp1_data[540]", "fp1_data[541]"]
reason = "bits 541:538 of a footprint packet are reserved and ignored by the specification"

# Bump feed points
[[rebuilt]]
committed = "signoff/hiz_top-1150.power.toml"
built = "build/1150/hiz_top/bumps/power_sources.toml"

# Goals of release 1.2
# The plan's release 1.2 section sets them: the L outline of the smaller slices (357.264 x 435.780 um box), about
# 11,200 cells added by the layout flow, and the block's workload power with the queue cut and the gates.
[[goal]]
figure = "die_area_um2"
max = 155900

[[goal]]
figure = "inserted_cells"
value = "placed_cells - synth_cells"
max = 12000

[[goal]]
figure = "power_mw"
max = 234

# Idle macro watch
# The testbench's own tests, with every leaf bank and level-1 macro failing on an enabled clock edge while the
# block is idle. Only tests with idle windows of both kinds are listed (make bench-bank-watch counts them).
[[extra_bench]]
top = "hiz_bank_watch_tb"
files = ["tb/hiz_model.sv", "tb/hiz_tb.sv", "tests/bench/hiz_bank_watch_tb.sv"]
plusargs = [
  "+watch=idle +test=latency",
  "+watch=idle +test=sameaddr",
  "+watch=idle +test=clear",
  "+watch=idle +test=query",
  "+watch=idle +test=inphase",
  "+watch=idle +test=power"
]

# Power handshake at the end of reset
# pwr_req changes in each cycle from the last cycle of reset to the third after it, each case after its own reset,
# and every case then finishes a whole handshake within the specification's counts.
[[extra_bench]]
top = "hiz_power_reset_tb"
files = ["tests/bench/hiz_power_reset_tb.sv"]
plusargs = ["+direction=raise", "+direction=lower"]

# Drop at the grade's workload power
# Each level keeps a tenth of its share of the drop (1.6%) in hand.
[[goal]]
figure = "ir_drop_pct"
max = 1.44

# Speed grade
# The core clock's period may not slip above the grade's.
[[goal]]
figure = "period_ns"
max = 0.8696
