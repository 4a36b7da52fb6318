# Buffers of timing-driven placement

# Each global_placement call of the placement script is followed by a count of the buffers that
# placement repair has added. With FIRST_PLACEMENT_PLAIN=1 the first call, which only sets the scan
# order, runs without timing.
set placement_call 0
rename global_placement stage_global_placement
proc global_placement {args} {
  global placement_call
  incr placement_call
  if {$placement_call == 1 && $::env(FIRST_PLACEMENT_PLAIN)} {
    set args [lsearch -all -inline -not -exact $args -timing_driven]
  }
  puts "place-buffers: call $placement_call, global_placement $args"
  stage_global_placement {*}$args
  set count 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match rebuffer* [$inst getName]]} {
      set master [$inst getMaster]
      incr count
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  puts [format "place-buffers: after call %d, %d placement buffers, %.1f um2" $placement_call $count $area]
}

source $::env(STAGE_SCRIPT)
