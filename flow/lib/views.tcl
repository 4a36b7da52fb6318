# Timing views

# Write a level's parasitics and timing view at one corner
# With several corners in one session, every timing view would get the slow clock-to-output, so a session
# reads the final layout at this corner alone.
proc write_corner_views {design libs} {
  set corner $::env(CORNER)
  set views $::env(RESULTS_DIR)/views
  file mkdir $views
  read_db $::env(ODB_FILE)
  foreach lib $libs {
    read_liberty $lib
  }
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]

  # Extract and write the parasitics
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $views/${design}_$corner.spef
  read_spef $views/${design}_$corner.spef
  puts "views: parasitics $views/${design}_$corner.spef"

  # Write the timing view
  write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
  puts "views: timing $views/${design}_$corner.lib"
  report_clock_latency
  return $views
}
