# Top views

set_thread_count $::env(NUM_CORES)
set corner $::env(CORNER)
set views $::env(RESULTS_DIR)/views
file mkdir $views

# Read the final top at this corner alone
# With several corners in one session, every timing view would get the slow clock-to-output.
read_db $::env(ODB_FILE)
foreach lib $::env(CORNER_LIB_FILES) {
  read_liberty $lib
}
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Extract and write the parasitics
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/hiz_top_$corner.spef
read_spef $views/hiz_top_$corner.spef
puts "views: parasitics $views/hiz_top_$corner.spef"

# Write the timing view
write_timing_model -library_name hiz_top_$corner $views/hiz_top_$corner.lib
puts "views: timing $views/hiz_top_$corner.lib"
report_clock_latency

# Write the abstract once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/hiz_top.lef
  puts "views: abstract $views/hiz_top.lef"
}
