# Flat timing across both levels

set_thread_count $::env(OWN_THREADS)
set corner $::env(CORNER)
set mode $::env(MODE)
set scratch $::env(SCRATCH_DIR)
file mkdir $scratch
puts "flat: corner $corner, mode $mode"

source [file join [file dirname [info script]] flat_design.tcl]

# Read the top's constraints of the mode, with the tree built
# They come after the parasitics, because each port budget stands against the mean clock arrival of the
# wired layout, as in sign-off. The slice's variation file is read as well, because the bank derate that it
# sets has no place in the top's.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
foreach sdc $::env(EXTRA_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Check that every loaded net is annotated
set faults 0
set report $scratch/annotation_${mode}_${corner}.txt
report_parasitic_annotation -report_unannotated > $report
set unloaded 0
set open_nets 0
set file [open $report]
foreach line [split [read $file] "\n"] {
  if {![regexp {^\s+(\S+/\S+)$} $line -> name]} {
    continue
  }
  set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == input"]
  if {[llength $loads] == 0} {
    incr unloaded
  } elseif {[incr open_nets] <= $::env(FAULTS_SHOWN)} {
    puts "FAULT: the net of $name has [llength $loads] loads and no parasitics"
  }
}
close $file
puts "flat: $open_nets loaded nets without parasitics, $unloaded unannotated drivers with no load"
if {$open_nets > 0} {
  puts "FAULT: $open_nets loaded nets without parasitics"
  incr faults
}

# Report setup and hold
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
puts [format "flat: %s %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
  $corner $mode $setup_wns $setup_tns $hold_wns $hold_tns]
foreach {check delay wns tns} [list setup max $setup_wns $setup_tns hold min $hold_wns $hold_tns] {
  if {$wns < 0} {
    set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
    puts [format "FAULT: %s slack %.1f ps (TNS %.1f ps) in %s at the %s corner, worst at %s" $check $wns $tns \
      $mode $corner [get_full_name [get_property $path endpoint]]]
    incr faults
  }
}

if {$faults > 0} {
  puts "flat: FAIL, $faults fault(s), corner $corner, mode $mode"
  exit 1
}
puts "flat: PASS, corner $corner, mode $mode"
