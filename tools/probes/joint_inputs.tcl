# Joint-input probe of the slice compare chain

# Run the flat check first, so that the design, parasitics and mode stand as the check reads them
set_joint_inputs 0
source scripts/flat_timing.tcl
set_joint_inputs 1
set slice $::env(PROBE_SLICE)
set ends [get_pins $slice/u_reduce.partial_bounds*/D]

# Report the chain's worst path under one extra case value
proc probe_chain {label} {
  global slice ends
  set path [lindex [find_timing_paths -to $::ends -path_delay max -group_path_count 1] 0]
  puts [format "probe: %s %s: worst %s %s to %s, slack %.1f ps" $::mode $label $slice \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [get_property $path slack]]
  return $path
}

set path [probe_chain "mode alone"]
set_case_analysis 0 [get_pins $slice/rst_n]
probe_chain "with $slice/rst_n held at 0"
unset_case_analysis [get_pins $slice/rst_n]
set_case_analysis 0 [get_pins {g_clamp*.u_clamp.g_bit*.u_and/B}]
probe_chain "with the clamps closed"
unset_case_analysis [get_pins {g_clamp*.u_clamp.g_bit*.u_and/B}]

# Walk a combinational cone from a list of input pins, forward or backward
# The walk goes through clock gates, so that a launch clock's gates count, and stops at other registers.
proc probe_cone {pins direction} {
  array set seen {}
  set front $pins
  while {[llength $front] > 0} {
    set next {}
    foreach pin $front {
      if {$direction eq "forward"} {
        set inst [get_cells -of_objects $pin]
      } else {
        set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
        if {$driver eq ""} continue
        set inst [get_cells -of_objects $driver]
      }
      set name [get_full_name $inst]
      if {[info exists seen($name)]} continue
      set seen($name) 1
      if {[get_property [get_lib_cells -of_objects $inst] is_sequential]
          && ![string match ICG* [get_property $inst ref_name]]} continue
      if {$direction eq "forward"} {
        foreach output [get_pins -of_objects $inst -filter "direction == output"] {
          foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output] -filter "direction == input"] {
            lappend next $load
          }
        }
      } else {
        lappend next {*}[get_pins -of_objects $inst -filter "direction == input"]
      }
    }
    set front $next
  }
  return [array names seen]
}

# Compare the reset's cone with the cones of the worst path's gates and its launch clock
set reset_cone [probe_cone [get_pins -of_objects [get_nets $slice/rst_n] -filter "direction == input"] forward]
set path_pins {}
foreach point [get_property $path points] {
  lappend path_pins [get_property $point pin]
}
set start_inputs [get_pins -of_objects [get_cells -of_objects [lindex $path_pins 0]] -filter "direction == input"]
set path_inputs {}
foreach pin [lrange $path_pins 1 end] {
  if {[get_property $pin direction] eq "input"} {
    lappend path_inputs {*}[get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"]
  }
}
set path_cone [probe_cone [concat $start_inputs $path_inputs] backward]
set shared 0
foreach name $path_cone {
  if {[lsearch -exact $reset_cone $name] >= 0} {
    incr shared
    puts "probe: shared $name"
  }
}
puts "probe: $::mode reset cone [llength $reset_cone] cells, fan-in of the path and its launch clock [llength $path_cone] cells, shared $shared"

# Hold the shared registers' outputs at their reset values instead of the reset
# A register with a synchronous set (PP1) holds 1 under the reset, the others 0; QN holds the inverse.
proc probe_hold {cells} {
  foreach cell $cells {
    set value [string match *PP1* [get_full_name $cell]]
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set_case_analysis [expr {[get_property $output name] eq "QN" ? 1 - $value : $value}] $output
    }
  }
}

foreach name $path_cone {
  if {[lsearch -exact $reset_cone $name] < 0} continue
  set cell [get_cells $name]
  probe_hold [list $cell]
  set held [lindex [find_timing_paths -to $ends -path_delay max -group_path_count 1] 0]
  if {$held eq ""} {
    puts "probe: $::mode $name at its reset value: no path to the chain's ends"
  } else {
    puts [format "probe: %s %s at its reset value: slack %.1f ps" $::mode $name [get_property $held slack]]
  }
  unset_case_analysis [get_pins -of_objects $cell -filter "direction == output"]
}
