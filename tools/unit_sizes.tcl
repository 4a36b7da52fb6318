# Synthesis by unit

set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
file mkdir $results
set_thread_count $::env(NUM_CORES)

# Read the slow corner
# The settings down to the constraints are those of synth.tcl, so that the cells come out the same.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
set_dont_use $::env(DONT_USE_CELLS)

# Keep every register under its source name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep every module, optimized across its borders
# The borders are not held, so the netlist matches the flat one. A module without registers of its
# own is merged into its parent, and its cells are counted there.
set_keep_hierarchy -all -across

# Read the design
read_slang -top $design {*}$::env(VERILOG_FILES)
link_design $design

# Read the constraints
read_sdc -read_dir $::env(SDC_READ_DIR) $::env(SDC_FILE)

# Build the netlist
synthesize

# Write it flat, each cell named by the path of its module
report_results
report_cell_usage > $results/cells_by_module.txt
write_netlist -flat -paths $results/units.v
puts "unit-sizes: wrote $results/units.v"
