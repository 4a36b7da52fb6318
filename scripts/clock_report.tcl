# Clock insertion delay and skew

set_thread_count $::env(REPORT_THREADS)
set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
set clock_name $::env(CLOCK)
puts "clock-report: level $level, corner $corner, mode $mode, clock $clock_name"

# Tell whether a clock reaches a pin
proc reaches {pin clock_name} {
  foreach clock [get_property $pin clocks] {
    if {[get_name $clock] eq $clock_name} {
      return 1
    }
  }
  return 0
}

# Check the inputs
if {$level eq "flat"} {
  set inputs [concat $::env(CELL_LEFS) $::env(CORNER_LIB_FILES) $::env(SLICE_NETLIST) $::env(TOP_NETLIST) \
    $::env(SLICE_SPEF) $::env(TOP_SPEF) $::env(MODE_SDC) $::env(EXTRA_SDC)]
} else {
  set inputs [concat $::env(ODB_FILE) $::env(CORNER_LIB_FILES) $::env(SPEF_FILE) $::env(MODE_SDC) \
    $::env(EXTRA_SDC)]
}
foreach file $inputs {
  if {![file isfile $file]} {
    puts "FAULT: input $file is missing"
    puts "clock-report: FAIL, level $level, corner $corner, mode $mode"
    exit 1
  }
}

# Read the design at one corner
# With several corners loaded, the timer mixes their clock arrivals, so each corner has a session of its own.
set slices {}
if {$level eq "flat"} {
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(CORNER_LIB_FILES) {
    read_liberty $lib
  }
  read_verilog $::env(SLICE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design $::env(TOP_DESIGN) -hier
  # The linker gives every copy of the slice but the first a module of its own (hiz_slice_u_slice1).
  foreach cell [get_cells -filter "is_hierarchical == 1" *] {
    if {[string match $::env(SLICE_DESIGN)* [get_property $cell ref_name]]} {
      lappend slices [get_full_name $cell]
    }
  }
  set slices [lsort -dictionary $slices]
  if {[llength $slices] == 0} {
    puts "FAULT: no instance of $::env(SLICE_DESIGN) in $::env(TOP_DESIGN)"
    exit 1
  }
  set design $::env(TOP_DESIGN)
} else {
  read_db $::env(ODB_FILE)
  foreach lib $::env(CORNER_LIB_FILES) {
    read_liberty $lib
  }
  set design [[ord::get_db_block] getName]
  foreach cell [get_cells *] {
    if {[string match $::env(SLICE_DESIGN)* [get_property $cell ref_name]]} {
      lappend slices [get_full_name $cell]
    }
  }
  set slices [lsort -dictionary $slices]
}
puts "clock-report: design $design, slices [expr {[llength $slices] ? $slices : "none"}]"

# Read the mode's constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
foreach sdc $::env(EXTRA_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
if {[llength [get_clocks -quiet $clock_name]] == 0} {
  puts "FAULT: mode $mode defines no clock $clock_name"
  puts "clock-report: FAIL, level $level, corner $corner, mode $mode"
  exit 1
}

# Apply a deliberate fault for the test case
set annotated $slices
if {[info exists ::env(CHECK_CASE)]} {
  puts "clock-report: applying $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

# Read the parasitics, each slice's by its path in the flat design
if {$level eq "flat"} {
  foreach slice $annotated {
    read_spef -path $slice $::env(SLICE_SPEF)
  }
  read_spef $::env(TOP_SPEF)
  puts "clock-report: parasitics from $::env(SLICE_SPEF) for each slice and $::env(TOP_SPEF)"
} else {
  read_spef $::env(SPEF_FILE)
  puts "clock-report: parasitics from $::env(SPEF_FILE)"
}

# Check that every net of the clock network is annotated
set faults 0
set report $::env(SCRATCH_DIR)/annotation_${level}_${mode}_${corner}.txt
file mkdir $::env(SCRATCH_DIR)
report_parasitic_annotation -report_unannotated > $report
set open_clock_nets 0
set file [open $report]
foreach line [split [read $file] "\n"] {
  if {![regexp {^\s+(\S+/\S+)$} $line -> name]} {
    continue
  }
  set vertex [lindex [sta::Pin_vertices [get_pins $name]] 0]
  if {$vertex eq "" || $vertex eq "NULL" || ![sta::Vertex_is_clock $vertex]} {
    continue
  }
  if {[incr open_clock_nets] <= $::env(FAULTS_SHOWN)} {
    puts "FAULT: the clock net driven by $name has no parasitics"
  }
}
close $file
if {$open_clock_nets > 0} {
  puts "FAULT: $open_clock_nets clock nets without parasitics"
  incr faults
}

# Sort the clock pins of registers, macros and slices by scope
# Arrivals are those of the rising edge, late (setup) and early (hold), with the mode's derates.
set unclocked {}
array set late {}
array set early {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match $::env(SLICE_DESIGN)* $cell]} {
    set kind slice
  } elseif {$cell in $::env(MACRO_CELLS)} {
    set kind macro
  } else {
    set kind register
  }
  set scope $design
  foreach slice $slices {
    if {[string first $slice/ $name] == 0} {
      set scope $slice
    }
  }
  if {$kind eq "slice"} {
    continue
  }
  if {![reaches $pin $clock_name]} {
    lappend unclocked $name
    continue
  }
  lappend late($kind,$scope) [list [get_property $pin arrival_max_rise] $name]
  lappend early($kind,$scope) [list [get_property $pin arrival_min_rise] $name]
}
if {[llength $unclocked] > 0} {
  foreach name [lrange $unclocked 0 [expr {$::env(FAULTS_SHOWN) - 1}]] {
    puts "FAULT: $name is not reached by $clock_name"
  }
  puts "FAULT: [llength $unclocked] register clock pins not reached by $clock_name"
  incr faults
}

# Report each scope, then every scope of registers together
# Skew is the latest minus the earliest late arrival among the scope's register clock pins.
set scopes [concat $design $slices]
set all_late {}
set all_early {}
foreach kind {register macro} {
  foreach scope $scopes {
    if {![info exists late($kind,$scope)]} {
      continue
    }
    set late_sorted [lsort -real -index 0 $late($kind,$scope)]
    set early_sorted [lsort -real -index 0 $early($kind,$scope)]
    lassign [lindex $late_sorted 0] first first_pin
    lassign [lindex $late_sorted end] last last_pin
    puts [format "clock-report: %s %s, %d clock pins, late %.1f to %.1f ps, skew %.1f ps, early %.1f to %.1f ps" \
      $kind $scope [llength $late_sorted] $first $last [expr {$last - $first}] \
      [lindex $early_sorted 0 0] [lindex $early_sorted end 0]]
    puts "clock-report:   earliest $first_pin, latest $last_pin"
    if {$kind eq "register"} {
      set all_late [concat $all_late $late_sorted]
      set all_early [concat $all_early $early_sorted]
    }
  }
}
if {[llength $all_late] == 0} {
  puts "FAULT: no register clock pin on $clock_name"
  puts "clock-report: FAIL, level $level, corner $corner, mode $mode"
  exit 1
}
if {$level eq "flat"} {
  set late_sorted [lsort -real -index 0 $all_late]
  set early_sorted [lsort -real -index 0 $all_early]
  lassign [lindex $late_sorted 0] first first_pin
  lassign [lindex $late_sorted end] last last_pin
  puts [format "clock-report: register all levels, %d clock pins, late %.1f to %.1f ps, skew %.1f ps, early %.1f to %.1f ps" \
    [llength $late_sorted] $first $last [expr {$last - $first}] [lindex $early_sorted 0 0] [lindex $early_sorted end 0]]
  puts "clock-report:   earliest $first_pin, latest $last_pin"
}

# Report the arrival at each slice's clock pin
# In the flat design the pin is hierarchical, so the arrival is read at the leaf pins that it feeds inside.
if {$level eq "flat"} {
  foreach slice $slices {
    set loads {}
    foreach pin [get_pins -quiet -of_objects [get_nets $slice/$::env(SLICE_CLOCK_PIN)] -filter "direction == input"] {
      if {![get_property $pin is_hierarchical] && [reaches $pin $clock_name]} {
        lappend loads [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
          [get_full_name $pin]]
      }
    }
    if {[llength $loads] == 0} {
      puts "FAULT: $clock_name reaches no leaf load of $slice/$::env(SLICE_CLOCK_PIN)"
      incr faults
      continue
    }
    lassign [lindex [lsort -real -index 0 $loads] end] arrival early_arrival pin
    puts [format "clock-report: slice pin %s/%s, late %.1f ps, early %.1f ps (at %s)" \
      $slice $::env(SLICE_CLOCK_PIN) $arrival $early_arrival $pin]
  }
} else {
  foreach slice $slices {
    set pin [get_pins $slice/$::env(SLICE_CLOCK_PIN)]
    if {![reaches $pin $clock_name]} {
      puts "FAULT: $clock_name does not reach [get_full_name $pin]"
      incr faults
      continue
    }
    puts [format "clock-report: slice pin %s, late %.1f ps, early %.1f ps" [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
}

if {$faults > 0} {
  puts "clock-report: FAIL, $faults fault(s), level $level, corner $corner, mode $mode"
  exit 1
}
puts "clock-report: PASS, level $level, corner $corner, mode $mode"
