# Timing before repair

# Each repair_timing call of the stage script first writes the setup and
# hold paths below the repair margins, in every scene, and the run stops
# before the call named by STOP_AT_CALL (0 runs the stage to its end). The
# stage script itself runs unchanged.
set before_dir $::env(BEFORE_REPAIR_DIR)
set stage_name $::env(STAGE_NAME)
set stop_at $::env(STOP_AT_CALL)
file mkdir $before_dir
set repair_call 0

# Write the paths up to 20 ps above the repair margin and the worst ones in full
# The repair counts slack on wires taken a little worse than the timer's, so paths just above the margin
# are written too.
proc write_before_repair {label side margin} {
  global before_dir
  set delay [expr {$side eq "hold" ? "min" : "max"}]
  set reach [expr {$margin + 20}]
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    set base $before_dir/${label}_$scene
    report_checks -path_delay $delay -scenes $scene -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $reach -format json > $base.json
    report_checks -path_delay $delay -scenes $scene -group_path_count 20 -endpoint_path_count 1 \
      -format full_clock_expanded -fields {fanout input_pin} -digits 2 > $base.txt
    puts [format "before-repair: %s %s in %s, worst %.1f ps, paths below %s ps in %s" $label $side $scene \
      [sta::worst_slack -scene $scene -$delay] $reach $base.json]
  }
}

# Count the cells that repair and the tree have added so far
proc count_added {label} {
  set counts [dict create hold 0 rebuffer 0 load_slew 0 clkbuf 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(hold|rebuffer|load_slew|clkbuf)} [$inst getName] -> kind]} {
      dict incr counts $kind
    }
  }
  puts "before-repair: $label, cells so far: $counts"
}

# Wrap the repair
rename repair_timing stage_repair_timing
proc repair_timing {args} {
  global repair_call stage_name stop_at
  incr repair_call
  set label ${stage_name}_call$repair_call
  puts "before-repair: call $repair_call, repair_timing $args"
  count_added "before call $repair_call"
  write_before_repair ${label}_setup setup $::env(SETUP_SLACK_MARGIN)
  write_before_repair ${label}_hold hold $::env(HOLD_SLACK_MARGIN)
  if {$repair_call == $stop_at} {
    puts "before-repair: stopped before call $repair_call"
    exit 0
  }
  stage_repair_timing {*}$args
}

# Change the stage where a variant asks for it
if {[info exists ::env(STAGE_VARIANT)]} {
  source $::env(STAGE_VARIANT)
}

source $::env(STAGE_SCRIPT)
count_added "end of the stage"
if {$stop_at > 0} {
  error "before-repair: $::env(STAGE_SCRIPT) ended before call $stop_at"
}
