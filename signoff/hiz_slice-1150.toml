# Sebastopol-HZ slice partition, 1.15 GHz grade
# Written by scripts/grade_config.py from signoff/hiz_slice-1060.toml (make grade-configs); edit that file instead.

include = "signoff/hiz_slice.limits.toml"
name = "hiz_slice-1150"
design = "build/1150/designs/hiz_slice.json"

[files]
synth = "build/1150/hiz_slice/synth/synth.v"
def = "build/1150/hiz_slice/final.def"
gds = "build/1150/hiz_slice/final.gds"

[[mode]]
name = "func_on"
sdc = ["constraints/hiz_slice/func_on.sdc"]
vars = { CORE_PERIOD_PS = "869.6" }

[[mode]]
name = "func_off"
sdc = ["constraints/hiz_slice/func_off.sdc"]
vars = { CORE_PERIOD_PS = "869.6" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/hiz_slice/scan_shift.sdc"]
vars = { CORE_PERIOD_PS = "869.6" }

# Port budgets, derived from the floorplan in the link constraints
[[timing.port]]
name = "pkt_*"
modes = ["func_on", "func_off"]
input_ns = [0.0, 0.410]

[[timing.port]]
name = "rst_n"
modes = ["func_on", "func_off"]
input_ns = [0.0, 0.410]

[[timing.port]]
name = "upd_*"
modes = ["func_on", "func_off"]
output_ns = [0.0, 0.410]

# Scan ports take 45% of the mode clock's period
[[timing.port]]
name = "scan_*"
modes = ["func_on", "func_off"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

[[timing.port]]
name = "scan_*"
modes = ["scan_shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Link ports keep their budgets in shift
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

# Drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow, and the RTL carries only the scan ports"

# Goals of release 1.2
# The plan's release 1.2 section sets them from the recovered slice: 9,799 cells and 2,387 registers at
# synthesis, 14,469 um2 of die and 40.04 mW at the workload, within the requirements' limits.
[[goal]]
figure = "synth_cells"
max = 10000

[[goal]]
figure = "registers"
max = 2400

[[goal]]
figure = "die_area_um2"
max = 14500

[[goal]]
figure = "power_mw"
max = 45

# Drop at the grade's workload power
# Each level keeps a tenth of its share of the drop (0.8%) in hand.
[[goal]]
figure = "ir_drop_pct"
max = 0.72

# Speed grade
# The core clock's period may not slip above the grade's.
[[goal]]
figure = "period_ns"
max = 0.8696
