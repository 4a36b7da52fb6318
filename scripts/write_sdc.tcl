# Mode constraints for the hand-off

set_thread_count $::env(HANDOFF_THREADS)
read_db $::env(ODB_FILE)
foreach lib $::env(CORNER_LIB_FILES) {
  read_liberty $lib
}
set design [[ord::get_db_block] getName]

# Read the parasitics before the constraints
# Each port budget refers to the register nearest the mean clock arrival, which is chosen as the
# constraints are read, so the wires must be known by then.
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

# Write the constraints as the timer holds them
write_sdc $::env(SDC_OUT)
puts "sdc: $design $::env(MODE_SDC) written to $::env(SDC_OUT)"
