# Hold repair of the ends that miss

# Pad only the ends below the hold margin
# Without the option the repair keeps slack in hand at ends that already meet the margin.
rename repair_timing tool_repair_timing
proc repair_timing {args} {
  if {"-hold" in $args} {
    lappend args -hold_missed_only
  }
  tool_repair_timing {*}$args
}
