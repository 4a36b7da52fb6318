# Slice clock tree

source flow/lib/stage.tcl
source flow/lib/scan.tcl
set_thread_count $::env(NUM_CORES)

# Read the placed slice at the slow and fast corners
read_db $::env(ODB_FILE)
define_corners slow fast
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner fast $lib
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# Buffer the inputs
# Each input pin must meet a buffer before any logic, so that the top sees one known load on it.
buffer_ports -inputs -buffer_cell $::env(MIN_BUF_CELL)

# Buffer the scan enable by hand
# Port buffering leaves out inputs under case analysis, and every mode holds scan_en constant. Repair would
# take the buffer out again, so it is kept by dont_touch.
set scan_buffer [insert_buffer -net [[$block findBTerm scan_en] getNet] -buffer_cell $::env(MIN_BUF_CELL) \
  -buffer_name scan_en_buffer -net_name scan_en_buffered]
set_dont_touch $scan_buffer
detailed_placement

# Take the bank clock pins off the clock net
# The banks are left out, so that the tree balances the registers alone, and each bank is joined to a
# register leaf once the tree stands. A bank behind its own clock gate keeps the gate on its pin, and the
# gate's clock input leaves the tree in its place.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    set driver [net_driver [$pin getNet]]
    if {$driver ne "NULL" && [string match ICG* [[$driver getMaster] getName]]} {
      [$driver findITerm CLK] disconnect
      lappend banks [list $inst $driver [$driver findITerm CLK]]
    } else {
      $pin disconnect
      lappend banks [list $inst NULL $pin]
    }
  }
}
puts "clock: [llength $banks] bank clock pins taken off the tree"

# Estimate clock wires on M5
# The platform's clock wire value is close to M2's resistance, while the trunks run on M5.
set_wire_rc -clock -layer M5

# Build the register tree
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) {*}$::env(CTS_ARGS)

# Find the nets of the tree ahead of every clock gate
set ungated {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $ungated [$net getName]]} {
    continue
  }
  dict set ungated [$net getName] 1
  foreach iterm [$net getITerms] {
    set output [[$iterm getInst] findITerm Y]
    if {[$iterm isInputSignal] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend pending [$output getNet]
    }
  }
}

# Give each bank a leaf of its own
# A bank clock pin loads as much as 40 flops. Each bank gets a root-size buffer beside its pin, driven from the
# input net of the nearest leaf buffer ahead of every gate, so that it is clocked with the registers or a little
# ahead of them. A gated bank takes the buffer through its gate, which is moved beside the pin and sized up to
# drive the pin alone, because the wrapper's ICGx2 cannot drive it within the clock slew limit.
set leaves {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm CLK]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL" && [dict exists $ungated [[$pin getNet] getName]]} {
    set driver [net_driver [$pin getNet]]
    if {$driver ne "NULL" && [$driver findITerm A] ne "NULL"} {
      dict set leaves [[$pin getNet] getName] $driver
    }
  }
}
set master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_R]
set dbu [$block getDbUnitsPerMicron]
set gap [expr {round(2.5 * $dbu)}]
set k 0
foreach entry $banks {
  lassign $entry bank gate clock_pin
  set pin [$bank findITerm clk]
  lassign [$pin getAvgXY] found x y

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

  # Drive the bank from a buffer beside its pin, through the bank's gate where it has one
  set buffer [odb::dbInst_create $block $master "bank_clock_buffer_$k"]
  set net [odb::dbNet_create $block "bank_clock_$k"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  if {[$bank getOrient] eq "MY"} {
    set bx [expr {$x + $gap}]
  } else {
    set bx [expr {$x - $gap - [$master getWidth]}]
  }
  $buffer setLocation $bx [expr {$y - [$master getHeight]}]
  $buffer setPlacementStatus PLACED
  if {$gate ne "NULL"} {
    $gate swapMaster $gate_master
    [[$gate findITerm GCLK] getNet] setSigType CLOCK
    $gate setLocation $bx [expr {$y - 2 * [$master getHeight]}]
    $gate setPlacementStatus PLACED
  }
  puts [format "clock: %s on %s, beside %s at %.1f um" [$bank getName] [$buffer getName] [$leaf getName] \
    [expr {double($best) / $dbu}]]
  incr k
}

# Clock each gated bank with the registers that drive it
# A bank's gate adds its delay behind the leaf's input net, so the bank was clocked after the registers that
# drive its inputs, and its inputs took about 1,100 hold buffers in all. Each bank buffer is fed instead from
# the net up the tree that clocks the bank nearest the mean register arrival at the slow corner.
set_propagated_clock [all_clocks]
set registers {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match SDF* $cell] || [string match *DFF* $cell]} {
    lappend registers [get_pins [$inst getName]/CLK]
  }
}
proc mean_register_arrival {registers} {
  set total 0.0
  foreach pin $registers {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $registers]}]
}
for {set k 0} {$k < [llength $banks]} {incr k} {
  set bank [lindex $banks $k 0]
  if {[lindex $banks $k 1] eq "NULL"} {
    continue
  }
  set buffer [$block findInst "bank_clock_buffer_$k"]
  set bank_pin [get_pins [$bank getName]/clk]
  set input [$buffer findITerm A]
  set net [$input getNet]
  set best_net $net
  set best_error ""
  for {set level 0} {$level < 4} {incr level} {
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set offset [expr {[get_property $bank_pin arrival_max_rise] - [mean_register_arrival $registers]}]
    puts [format "clock: %s from %s, %d levels up, %.1f ps from the mean" [$bank getName] [$net getName] $level $offset]
    if {$best_error eq "" || abs($offset) < $best_error} {
      set best_error [expr {abs($offset)}]
      set best_net $net
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  $input disconnect
  $input connect $best_net
  puts "clock: [$bank getName] fed from [$best_net getName]"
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
report_clock_skew -hold
puts [format "clock: after the tree, setup WNS %.1f ps, hold WNS %.1f ps" \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement
global_connect
check_stage {VDD_SW VSS}

# Report
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency -scenes slow
report_clock_latency -scenes fast
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_stage cts
report_checks -path_delay min -group_path_count 5 -format end
save_stage cts
