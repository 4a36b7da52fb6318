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

# Clock the port registers ahead of the mean
# A footprint input may change right at the mean clock arrival, and the hold check times that arrival early
# against the port register's late, under 5% derates on the whole tree. Registers clocked at the mean or later
# then need about 60 ps of delay on every input bit. Once the tree stands, each port clock gate is fed by a
# chain of buffers of its own from a tree net nearer the root. The net and the chain's length are those that
# clock its registers nearest PORT_CLOCK_LEAD_PS ahead of the mean at the slow corner, and never more than
# 40 ps from it, inside the sign-off's window of 5% of the period for registers on port paths.
set port_clock_lead [expr {$::env(PORT_CLOCK_LEAD_PS) * 1e-12}]
set port_clock_levels 6
set port_clock_chain 6
set port_clock_window [expr {40 * 1e-12}]

# Keep each wire of a port gate's chain within 60 um
# One buffer beside a tree net's driver left 176 um of wire to the gate and a slew of 101 ps there, against
# the tree's own target of 55 ps.
set port_clock_segment [expr {60 * [$block getDbUnitsPerMicron]}]

# Mean clock arrival over a list of clock pins, at the slow corner
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins] * 1e-12}]
}

# Clock pins of the registers below a net of the tree
proc register_clock_pins {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[string match BUF* $cell] || [string match ICG* $cell]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[string match *DFF* $cell] || [string match SDF* $cell]} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

# Time the tree as it stands
proc time_tree {} {
  estimate_parasitics -placement
}

# Distance from a net's driver to a clock pin's cell, in database units
proc feed_distance {pin net} {
  lassign [[net_driver $net] getLocation] x0 y0
  lassign [[$pin getInst] getLocation] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Feed a clock pin from a net through a chain of buffers
# The first buffer stands beside the net's driver, so the tree net gains no wire, and the others are spread
# evenly towards the pin, so no buffer drives more than the distance over the chain's length.
proc feed_through_chain {pin net chain} {
  lassign [[net_driver $net] getLocation] x0 y0
  lassign [[$pin getInst] getLocation] x1 y1
  set row [[[lindex $chain 0] getMaster] getHeight]
  set y0 [expr {$y0 + $row}]
  set count [llength $chain]
  set input $net
  set i 0
  foreach buffer $chain {
    $buffer setLocation [expr {$x0 + ($x1 - $x0) * $i / $count}] [expr {$y0 + ($y1 - $y0) * $i / $count}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    set input [[$buffer findITerm Y] getNet]
    incr i
  }
  $pin disconnect
  $pin connect $input
}

# Take a chain off the tree again
proc unfeed_chain {pin leaf_net chain} {
  foreach buffer $chain {
    [$buffer findITerm A] disconnect
  }
  $pin disconnect
  $pin connect $leaf_net
}

proc clock_port_gates_early {} {
  global port_clock_lead port_clock_levels port_clock_window port_clock_chain port_clock_segment
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
  set_propagated_clock [all_clocks]

  # Find the top's registers and the port gates
  set registers {}
  set gates {}
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[string match {u_port*.u_gate.u_gate} [$inst getName]]} {
      lappend gates $inst
    } elseif {[string match SDF* $cell] || [string match *DFF* $cell]} {
      lappend registers [get_pins [$inst getName]/CLK]
    }
  }
  if {[llength $gates] != 2} {
    error "clock: found [llength $gates] port clock gates, expected 2"
  }

  set k 0
  foreach gate $gates {
    set clock_pin [$gate findITerm CLK]
    set own_pins [register_clock_pins [[$gate findITerm GCLK] getNet]]
    time_tree
    set before [expr {[mean_arrival $own_pins] - [mean_arrival $registers]}]

    # Make a chain of buffers, each driving a net of its own
    set chain {}
    for {set i 0} {$i < $port_clock_chain} {incr i} {
      set buffer [odb::dbInst_create $block $master "port_clock_buffer_${k}_$i"]
      set net [odb::dbNet_create $block "port_clock_${k}_$i"]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      lappend chain $buffer
    }

    # Try each net up the tree through each length of chain
    set leaf_net [$clock_pin getNet]
    set net $leaf_net
    set best {}
    set best_error [expr {abs($before + $port_clock_lead)}]
    for {set level 1} {$level <= $port_clock_levels} {incr level} {
      set driver [net_driver $net]
      if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
      if {[net_driver $net] eq "NULL"} {
        break
      }
      for {set length 1} {$length <= $port_clock_chain} {incr length} {
        if {[feed_distance $clock_pin $net] > $length * $port_clock_segment} {
          continue
        }
        set used [lrange $chain 0 [expr {$length - 1}]]
        feed_through_chain $clock_pin $net $used
        time_tree
        set offset [expr {[mean_arrival $own_pins] - [mean_arrival $registers]}]
        unfeed_chain $clock_pin $leaf_net $used
        set error [expr {abs($offset + $port_clock_lead)}]
        if {abs($offset) <= $port_clock_window && $error < $best_error} {
          set best [list $net $length $level]
          set best_error $error
        }
        if {$offset > 0} {
          break
        }
      }
    }

    # Keep the best net and chain, and remove the buffers left over
    if {$best eq {}} {
      set keep 0
      puts [format "clock: %s stays on its leaf, registers %.1f ps from the mean" [$gate getName] \
        [expr {$before * 1e12}]]
    } else {
      lassign $best source keep level
      feed_through_chain $clock_pin $source [lrange $chain 0 [expr {$keep - 1}]]
    }
    foreach buffer [lrange $chain $keep end] {
      set net [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }

    # Remove the leaf buffer that the gate leaves with no load
    if {$keep > 0} {
      set leaf [net_driver $leaf_net]
      if {$leaf ne "NULL"} {
        puts "clock: [remove_idle_buffers [list [$leaf getName]]] buffers left with no load removed"
      }
    }
    if {$keep > 0} {
      time_tree
      puts [format "clock: %s from %s, %d levels up, through %d buffers, registers %.1f ps from the mean, %.1f ps before" \
        [$gate getName] [$source getName] $level $keep \
        [expr {([mean_arrival $own_pins] - [mean_arrival $registers]) * 1e12}] [expr {$before * 1e12}]]
    }
    incr k
  }
}

# Stitch each chain leaf by leaf
# The chains were stitched by location before the tree, so neighbours on a chain often hang on different
# clock leaves, up to 43 ps apart, and each such stitch needs hold buffers in shift. Once the tree stands,
# each chain keeps its flops, its scan input and its scan output gate, and takes its flops leaf by leaf,
# the leaves in the order in which the chain first reaches them.
set scan_chain_count 10

# Next scan flop of a chain after a net, through buffers
proc next_scan_flop {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list $inst $iterm]
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return {}
}

# Remove the buffers of a list, and those ahead of them, that drive nothing
proc remove_idle_buffers {candidates} {
  set block [ord::get_db_block]
  set removed 0
  set candidates [lsort -unique $candidates]
  while {[llength $candidates] > 0} {
    set candidates [lassign $candidates name]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    if {$input ne "NULL"} {
      set driver [net_driver $input]
      if {$driver ne "NULL"} {
        lappend candidates [$driver getName]
      }
    }
  }
  return $removed
}

proc stitch_chains_by_leaf {} {
  global scan_chain_count
  set block [ord::get_db_block]
  set hops_before 0
  set hops_after 0
  set detached {}
  for {set k 0} {$k < $scan_chain_count} {incr k} {

    # Follow the chain from its scan input to its scan output gate
    set head [[$block findBTerm "scan_in\[$k\]"] getNet]
    set gate_net [[$block findBTerm "scan_out\[$k\]"] getNet]
    set gate [net_driver $gate_net]
    while {$gate ne "NULL" && [string match BUF* [[$gate getMaster] getName]]} {
      set gate [net_driver [[$gate findITerm A] getNet]]
    }
    if {$gate eq "NULL" || ![string match AND2* [[$gate getMaster] getName]]} {
      error "clock: scan_out\[$k\] is not driven by its AND gate"
    }
    set flops {}
    set net $head
    set first [next_scan_flop $head]
    if {$first eq {}} {
      error "clock: chain $k has no flop"
    }
    set head [[lindex $first 1] getNet]
    set step $first
    while {$step ne {}} {
      set flop [lindex $step 0]
      lappend flops $flop
      set step [next_scan_flop [[$flop findITerm QN] getNet]]
    }

    # Group the flops by leaf, in the order the chain meets the leaves
    set leaves {}
    set previous ""
    foreach flop $flops {
      set leaf [[[$flop findITerm CLK] getNet] getName]
      dict lappend leaves $leaf $flop
      if {$previous ne "" && $leaf ne $previous} {
        incr hops_before
      }
      set previous $leaf
    }
    set order {}
    dict for {leaf members} $leaves {
      set order [concat $order $members]
    }
    incr hops_after [expr {[dict size $leaves] - 1}]

    # Stitch the chain again in that order
    set previous $head
    foreach flop $order {
      set pin [$flop findITerm SI]
      set driver [net_driver [$pin getNet]]
      if {$driver ne "NULL"} {
        lappend detached [$driver getName]
      }
      $pin disconnect
      $pin connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    set data [$gate findITerm A]
    set driver [net_driver [$data getNet]]
    if {$driver ne "NULL"} {
      lappend detached [$driver getName]
    }
    $data disconnect
    $data connect $previous
    puts "clock: chain $k has [llength $order] flops on [dict size $leaves] leaves"
  }
  puts "clock: chains stitched leaf by leaf, $hops_before stitches across leaves before and $hops_after after, [remove_idle_buffers $detached] idle buffers removed"
}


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
# read and write them, so they join a register leaf once the tree stands. A port clocked through its own
# gate keeps the gate on its pin, and the gate's clock input leaves the tree in its place.
set level1 {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set gates {}
    foreach pin {rclk wclk} {
      set driver [net_driver [[$inst findITerm $pin] getNet]]
      if {$driver ne "NULL" && [string match ICG* [[$driver getMaster] getName]]} {
        [$driver findITerm CLK] disconnect
        lappend gates $driver
      } else {
        [$inst findITerm $pin] disconnect
      }
    }
    lappend level1 [list $inst $gates]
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

# Move the port gates ahead and stitch the chains by leaf
clock_port_gates_early
stitch_chains_by_leaf

# Route the slice clock nets at the default width
# The slice abstract blocks M1 to M6 up to its edge, so a doubled clock wire finds no room at the pin, and
# global routing overflows there.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hiz_slice"} {
    [[$inst findITerm clk] getNet] setNonDefaultRule NULL
  }
}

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

# Hang each level-1 macro on a leaf
# A buffer of root size beside the macro's clock pins is driven from the input of the nearest leaf buffer
# that clocks level-1 registers ahead of every gate, so that the macro is clocked with them and never behind
# a port, slice or flag clock gate. A macro port with a gate of its own takes the buffer through that gate,
# which is moved beside the pins and sized up to drive its pin alone.
set leaves {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL" || ![string match u_level1.* [$inst getName]]} {
    continue
  }
  if {![dict exists $ungated [[$pin getNet] getName]]} {
    continue
  }
  set driver [net_driver [$pin getNet]]
  if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    dict set leaves [$driver getName] $driver
  }
}
if {[dict size $leaves] == 0} {
  error "clock: no leaf buffer ahead of the gates clocks level-1 registers"
}
set master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_R]
set dbu [$block getDbUnitsPerMicron]
set gap [expr {round(1.0 * $dbu)}]
set k 0
foreach entry $level1 {
  lassign $entry macro gates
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

  # Drive the macro from a buffer beside its clock pins, through its port gates where it has them
  set buffer [odb::dbInst_create $block $master "level1_clock_buffer_$k"]
  set net [odb::dbNet_create $block "level1_clock_$k"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  if {[llength $gates] == 0} {
    foreach pin {rclk wclk} {
      [$macro findITerm $pin] connect $net
    }
  }
  set by $y
  foreach cell [concat [list $buffer] $gates] {
    if {$cell ne $buffer} {
      $cell swapMaster $gate_master
      [$cell findITerm CLK] connect $net
      [[$cell findITerm GCLK] getNet] setSigType CLOCK
    }
    if {[$macro getOrient] eq "MY"} {
      set bx [expr {$x + $gap}]
    } else {
      set bx [expr {$x - $gap - [[$cell getMaster] getWidth]}]
    }
    $cell setLocation $bx $by
    $cell setPlacementStatus PLACED
    set by [expr {$by + [[$cell getMaster] getHeight]}]
  }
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
# The hold repair pads only the ends that miss its margin, since the slack it kept in hand at the others
# was found met on the global routes.
source $::env(PNR_HOOK_HOLD_MISSED)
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
