# Top-level clock tree

source flow/lib/stage.tcl
source flow/lib/scan.tcl
set_thread_count $::env(NUM_CORES)

# Read the placed top at the slow and fast corners
read_db $::env(ODB_FILE)
define_corners slow fast
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(FAST_MACRO_LIB_FILES)] {
  read_liberty -corner fast $lib
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file mkdir $reports

# Keep the clamps as they are
# The power intent names one clamp gate on each slice output. Setup repair had
# merged eight of them into wider gates (AND3, AO32), which still isolate but
# are no clamp cells, so repair may neither remap nor resize them.
set clamps 0
foreach inst [$block getInsts] {
  if {[string match {g_clamp*u_and} [$inst getName]]} {
    $inst setDoNotTouch 1
    incr clamps
  }
}
puts "clock: $clamps clamp gates kept"
if {$clamps != 192} {
  error "clock: found $clamps clamp gates, expected 192"
}

# Buffer the ports
buffer_ports -inputs -outputs -buffer_cell $::env(MIN_BUF_CELL)

# Buffer the ports that port buffering leaves out
# It skips clock inputs and ports under case analysis, and every functional mode holds scan_en, and with it
# the scan outputs behind their gates. The tree builder buffers clk itself.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk" || [llength [$net getITerms]] == 0} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    regsub -all {[][]} [$bterm getName] _ name
    insert_buffer -net $net -buffer_cell $::env(MIN_BUF_CELL) -buffer_name ${name}_buffer -net_name ${name}_buffered
  }
}

# Repair the scan enable tree
# Every mode holds scan_en constant, so repair passes its tree by unless told to, while the slew limits
# hold on it all the same.
source $::env(PNR_HOOK_CASE_REPAIR)
detailed_placement
puts "clock: ports buffered"

# Take the level-1 clock pins off the clock net
# The tree builder would put the four macros on a tree of their own, well ahead of the registers that
# read and write them, so they join a register leaf once the tree stands.
set level1 {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    foreach pin {rclk wclk} {
      [$inst findITerm $pin] disconnect
    }
    lappend level1 $inst
  }
}
puts "clock: [llength $level1] level-1 macros taken off the tree"

# Estimate clock wires on M5
# The platform's clock wire value is close to M2's resistance, while the trunks run on M5.
set_wire_rc -clock -layer M5

# Build the tree
# The tree runs from the clock mux through the slice clock gates. Each slice pin takes its view's
# insertion delay, so the tree reaches it that much ahead of the top's own registers.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) {*}$::env(CTS_ARGS)

# Route the slice clock nets at the default width
# The slice abstract blocks M1 to M6 up to its edge, so a doubled clock wire finds no room at the pin, and
# global routing overflows there.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hiz_slice"} {
    [[$inst findITerm clk] getNet] setNonDefaultRule NULL
  }
}

# Hang each level-1 macro on a leaf
# A buffer of root size beside the macro's clock pins is driven from the input of the nearest
# leaf buffer that clocks level-1 registers, so that the macro is clocked with them and never
# behind a port or slice clock gate.
set leaves {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL" || ![string match u_level1.* [$inst getName]]} {
    continue
  }
  set driver [net_driver [$pin getNet]]
  if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    dict set leaves [$driver getName] $driver
  }
}
set master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
set dbu [$block getDbUnitsPerMicron]
set gap [expr {round(1.0 * $dbu)}]
set k 0
foreach macro $level1 {
  lassign [[$macro findITerm rclk] getAvgXY] found x y

  # Find the nearest leaf buffer
  set leaf NULL
  set best 0
  foreach driver [dict values $leaves] {
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$leaf eq "NULL" || $distance < $best} {
      set leaf $driver
      set best $distance
    }
  }

  # Drive the macro from a buffer beside its clock pins
  set buffer [odb::dbInst_create $block $master "level1_clock_buffer_$k"]
  set net [odb::dbNet_create $block "level1_clock_$k"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach pin {rclk wclk} {
    [$macro findITerm $pin] connect $net
  }
  if {[$macro getOrient] eq "MY"} {
    set bx [expr {$x + $gap}]
  } else {
    set bx [expr {$x - $gap - [$master getWidth]}]
  }
  $buffer setLocation $bx $y
  $buffer setPlacementStatus PLACED
  puts [format "clock: %s on %s, beside %s at %.1f um" [$macro getName] [$buffer getName] [$leaf getName] \
    [expr {double($best) / $dbu}]]
  incr k
}
detailed_placement
global_connect

# Time with the tree
# The port budgets count from the mean clock arrival once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup
report_clock_latency -include_internal_latency
puts [format "clock: after the tree, setup WNS %.1f ps, hold WNS %.1f ps" \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement
global_connect

# Report
estimate_parasitics -placement
foreach corner {slow fast} {
  report_clock_skew -setup -corner $corner
  report_clock_skew -hold -corner $corner
  report_clock_latency -scenes $corner -include_internal_latency
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_stage cts
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/cts_hold.txt
save_stage cts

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
