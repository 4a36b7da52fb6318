# Top-level hold ECO

source flow/lib/stage.tcl
set_thread_count $::env(NUM_CORES)

# Read the routed top at the slow and fast corners
read_db $::env(ODB_FILE)
define_corners slow fast
set slow_libs [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)]
set fast_libs [concat $::env(FAST_LIB_FILES) $::env(FAST_MACRO_LIB_FILES)]
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file mkdir $reports

# Time both modes at both corners on the extracted wires
# The routing stage pads hold on the global routes only where it misses. On the extracted wires each port budget
# counts from a register that may stand some picoseconds away from the one chosen on the global routes, and
# scan inputs into the early port registers missed hold by up to 16 ps at the fast corner in shift. The modes
# are read again after extraction, so the budgets count from the register that the sign-off picks.
set_mode func_on
set_mode scan_shift
define_scene func_on_slow -mode func_on -liberty $slow_libs
define_scene func_on_fast -mode func_on -liberty $fast_libs
define_scene scan_shift_slow -mode scan_shift -liberty $slow_libs
define_scene scan_shift_fast -mode scan_shift -liberty $fast_libs
set ::clock_tree_built 1
proc read_modes {} {
  foreach mode {func_on scan_shift} {
    read_sdc -mode $mode [file join [file dirname $::env(SDC_FILE)] $mode.sdc]
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}
read_modes
source $::env(PNR_HOOK_EXTRACT)
read_modes
puts [format "hold-eco: routed, setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Note each net's pins and each cell's place
set pins {}
foreach net [$block getNets] {
  dict set pins [$net getName] [llength [$net getITerms]]
}
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}

# Take the fill out and pad the ends that miss hold
set fill 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr fill
  }
}
# Give back the hold buffers that setup needs
# The routing stage pads hold on the global routes, and some of its buffers stand on paths that the extracted wires
# leave far above the hold margin, where their delay comes off the setup slack. Each hold buffer on a path with less
# setup slack than HOLD_TRIM_SETUP goes, worst setup first, while the hold slack through it, less the buffer's
# delay at the slow corner, stays HOLD_TRIM_GUARD above the hold margin. The slacks are read again after each
# removal, so the later buffers of a chain see the earlier ones gone.
set trim_setup [expr {double($::env(HOLD_TRIM_SETUP))}]
set trim_floor [expr {double($::env(HOLD_ECO_MARGIN)) + $::env(HOLD_TRIM_GUARD)}]
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match hold* $name] || ![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set setup [get_property [get_pins $name/Y] slack_max]
  if {$setup < $trim_setup} {
    lappend candidates [list $name $setup]
  }
}
set trimmed {}
set trim_nets {}
foreach candidate [lsort -real -index 1 $candidates] {
  set name [lindex $candidate 0]
  set input [get_pins $name/A]
  set output [get_pins $name/Y]
  set delay 0.0
  foreach edge {rise fall} {
    set delay [expr {max($delay, [get_property $output arrival_max_$edge] - [get_property $input arrival_max_$edge])}]
  }
  set hold [get_property $output slack_min]
  if {$hold - $delay >= $trim_floor} {
    set nets [list [get_full_name [get_nets -of_objects $input]] [get_full_name [get_nets -of_objects $output]]]
    # The removal takes one named cell; an empty or unmatched list would strip every buffer.
    set count [llength [$block getInsts]]
    remove_buffers [list $name]
    if {[$block findInst $name] ne "NULL" || [llength [$block getInsts]] != $count - 1} {
      error "hold-eco: taking out $name left [expr {$count - [llength [$block getInsts]]}] cells removed"
    }
    lappend trimmed $name
    foreach net_name $nets {
      set net [$block findNet $net_name]
      if {$net ne "NULL"} {
        dict set trim_nets $net_name 1
      }
    }
  }
}
puts [format "hold-eco: %d of %d hold buffers on paths under %.0f ps of setup taken out" \
  [llength $trimmed] [llength $candidates] $trim_setup]
puts [format "hold-eco: after the trim, setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

source $::env(PNR_HOOK_HOLD_MISSED)
repair_timing -hold -hold_margin $::env(HOLD_ECO_MARGIN)
detailed_placement
check_placement
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
puts "hold-eco: $fill fill cells taken out and placed again"

# Find the nets that gained or lost a pin, or whose cells moved
set changed {}
set added 0
set moved 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [$inst getName]]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $places $name]} {
    incr added
  } elseif {[dict get $places $name] ne [$inst getLocation]} {
    incr moved
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] eq "SIGNAL" && (![dict exists $pins $name] || [dict get $pins $name] != [llength [$net getITerms]])} {
    dict set changed $name $net
  }
}
foreach net_name [dict keys $trim_nets] {
  set net [$block findNet $net_name]
  if {$net ne "NULL"} {
    dict set changed $net_name $net
  }
}
puts "hold-eco: $added cells added, $moved moved, [dict size $changed] nets to route again"

# Route the changed nets again
set_global_routing_layer_adjustment M2 $::env(GRT_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(GRT_ADJUST_M3)
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)
global_route -start_incremental
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/hold_eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
set report [open $reports/hold_eco_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
puts "hold-eco: $markers markers left"
set antennas [check_antennas -report_file $reports/hold_eco_antenna.rpt]
puts "hold-eco: $antennas antenna violations"
source $::env(PNR_HOOK_WIRING)

# Write the changed top
save_stage hold_eco

# Time on extracted wires
source $::env(PNR_HOOK_EXTRACT)
read_modes
foreach corner {slow fast} {
  puts [format "hold-eco: %s corner, setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}
report_checks -path_delay min -group_path_count 5 -format end
if {$markers > 0} {
  error "hold-eco: $markers markers left after routing"
}
