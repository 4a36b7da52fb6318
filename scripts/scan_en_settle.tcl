# Settling of scan_en

set_thread_count $::env(OWN_THREADS)
set corner $::env(CORNER)
set limit $::env(SCAN_EN_SETTLE_PS)
puts "scan-en: corner $corner, settling limit [format %.1f $limit] ps"
source [file join [file dirname [info script]] flat_design.tcl]

# Launch a change of scan_en at the scan clock's edge
# Every mode holds scan_en by case analysis, so its tree is timed here alone, with the port driven as in shift.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
foreach sdc $::env(EXTRA_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock scan_clk [get_ports scan_en]

# Walk the tree through buffers, inverters and partition pins to its loads
set loads {}
set visited {}
set pending [list [get_nets -of_objects [get_ports scan_en]]]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  set name [get_full_name $net]
  if {[dict exists $visited $name]} {
    continue
  }
  dict set visited $name 1
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[get_property $pin is_hierarchical]} {
      lappend pending [get_nets [get_full_name $pin]]
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend pending [get_nets -of_objects $output]
      }
    } else {
      lappend loads $pin
    }
  }
}
puts "scan-en: [llength $loads] loads on [dict size $visited] nets"
if {[llength $loads] == 0} {
  puts "scan-en: FAIL, no load found behind scan_en"
  exit 1
}

# Find the latest arrival, rise or fall
set latest -1
set latest_pin ""
set unknown 0
foreach pin $loads {
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_max_$edge]
    if {![string is double -strict $arrival] || $arrival > 1e20 || $arrival < -1e20} {
      incr unknown
      continue
    }
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
  }
}
if {$unknown > 0} {
  puts "scan-en: FAIL, $unknown load edges without an arrival"
  exit 1
}
puts [format "scan-en: %s corner, latest arrival %.1f ps at %s (%s)" $corner $latest $latest_pin \
  [get_property [get_cells -of_objects [get_pins $latest_pin]] ref_name]]
if {$latest > $limit} {
  puts [format "scan-en: FAIL, %.1f ps is over the settling time of %.1f ps" $latest $limit]
  exit 1
}
puts [format "scan-en: PASS, %.1f ps within the settling time of %.1f ps" $latest $limit]
