# Top-level routing

# Pad only the ends that miss hold
# On the global routes the hold repair otherwise pads port bits that already meet its margin (about 2,300 buffers),
# and the detailed routes keep that slack.
source $::env(PNR_HOOK_HOLD_MISSED)

source flow/lib/stage.tcl
set_thread_count $::env(NUM_CORES)

# Read the top with its tree at the slow and fast corners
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

# Time the functional mode and scan shift together
# The flow once repaired hold in func_on alone, and shift then missed hold by 15 ps at the fast corner on
# the scan inputs of u_slice3, whose ports are budgeted against another register in shift. Shift takes the
# fast corner, where its hold binds; its 10 ns period leaves setup nothing to repair.
set_mode func_on
set_mode scan_shift
define_scene func_on_slow -mode func_on -liberty $slow_libs
define_scene func_on_fast -mode func_on -liberty $fast_libs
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
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set reports $::env(REPORTS_DIR)
file mkdir $reports
set block [ord::get_db_block]

# Route globally
# M2 and M3 lose more of their tracks than the upper layers, to the pin access of the dense cells.
set_global_routing_layer_adjustment M2 $::env(GRT_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(GRT_ADJUST_M3)
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing

# Read the modes again on the global routes
# Each port budget is set against the register nearest the mean clock arrival, and that register is chosen
# as the constraints are read. Read on the tree's ideal wires, it stood 14 ps later than the one that the
# sign-off picks on the extracted layout.
read_modes
puts [format "route: global route, setup WNS %.1f ps, hold WNS %.1f ps" \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# Repair on the global routes
# Every mode holds scan_en constant, so repair passes its tree by unless told to, while the slew limits
# hold on it all the same.
global_route -start_incremental
source $::env(PNR_HOOK_CASE_REPAIR)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

# Repair slew again after the setup repair
# Setup repair can leave a small rebuffer driving a wide fanout, whose edges miss the limit at the slow
# corner once the wires are extracted, so the nets are repaired once more with a margin.
repair_design -slew_margin 30 -cap_margin 20
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Take back setup from the hold repair
# The query inputs are clocked into registers that the tree reaches 40 ps after the mean at the fast corner
# and 46 ps before it at the slow one, so hold padding on them can cost setup.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
global_route -end_incremental
check_placement
global_connect
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_stage global_route
save_stage global_route

# Stop short of detailed routing while timing misses
# Detailed routing takes most of the run, and a miss this large does not close on the routed wires.
set setup_floor $::env(ROUTE_SETUP_FLOOR)
if {[sta::worst_slack -max] < $setup_floor || [sta::worst_slack -min] < 0} {
  error "route: timing misses after global routing, stopping before detailed routing"
}

# Fill the rows
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Count the markers of the router's report
proc count_markers {report_file} {
  set report [open $report_file]
  set markers [regexp -all {violation type} [read $report]]
  close $report
  puts "route: $markers markers left"
  return $markers
}

# Route in detail on M2 to M7
detailed_route -output_drc $reports/route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

# Route again from the routed wires
# The first pass can end with a few markers at a level-1 pin beside the end of a macro supply stripe,
# which a second pass that starts from the routed wires clears.
if {[count_markers $reports/route_drc.rpt] > 0} {
  detailed_route -output_drc $reports/route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
}

# Route the nets of the last markers afresh
# Two pins side by side at a level-1 macro can keep an end-of-line clash on
# M5 through both passes, since each pass starts from the same wires. Their
# nets are ripped up and routed again from new guides.
if {[count_markers $reports/route_drc.rpt] > 0} {
  set report [open $reports/route_drc.rpt]
  set marker_nets [lsort -unique [regexp -all -inline {net:\S+} [read $report]]]
  close $report
  global_route -start_incremental
  foreach entry $marker_nets {
    set net [[ord::get_db_block] findNet [string range $entry 4 end]]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  puts "route: [llength $marker_nets] nets of the last markers routed again"
  detailed_route -output_drc $reports/route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
  count_markers $reports/route_drc.rpt
}

# Check antennas and wiring
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "route: $antennas antenna violations"
source $::env(PNR_HOOK_WIRING)

# Write the routed top
# Extraction drops the router's patches, so the database is written first.
save_stage route

# Time on extracted wires
source $::env(PNR_HOOK_EXTRACT)
foreach corner {slow fast} {
  report_clock_skew -setup -corner $corner
  report_clock_skew -hold -corner $corner
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_stage route
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/route_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/route_hold.txt

# Stop on an unconstrained endpoint or an open supply
# An input that nothing reads becomes an endpoint of its own under a delay with a reference pin, so the
# reserved packet bits take a plain clocked delay for this check alone. Each slice grid is fed at its own
# bumps, so its parts count as joined where they reach a pin.
set unread {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [$bterm getSigType] eq "SIGNAL" && [llength [[$bterm getNet] getITerms]] == 0} {
    lappend unread [$bterm getName]
  }
}
if {[llength $unread] > 0} {
  puts "check: [llength $unread] inputs are read by nothing: $unread"
  set_input_delay -clock core_clk 0 [get_ports $unread]
}
check_stage {}
source $::env(PNR_HOOK_SUPPLIES)
