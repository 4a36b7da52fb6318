# Top-level clock tree, release 1.2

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

# Feed a clock pin from a net through a chain of buffers beside the net's driver
proc feed_through_chain {pin net chain} {
  set block [ord::get_db_block]
  lassign [[net_driver $net] getLocation] x y
  set row [[[lindex $chain 0] getMaster] getHeight]
  set input $net
  foreach buffer $chain {
    set y [expr {$y + $row}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    set input [[$buffer findITerm Y] getNet]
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
  global port_clock_lead port_clock_levels port_clock_window port_clock_chain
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
    if {$keep > 0} {
      time_tree
      puts [format "clock: %s from %s, %d levels up, through %d buffers, registers %.1f ps from the mean, %.1f ps before" \
        [$gate getName] [$source getName] $level $keep \
        [expr {([mean_arrival $own_pins] - [mean_arrival $registers]) * 1e12}] [expr {$before * 1e12}]]
    }
    incr k
  }
}

# Pad only the ends that miss hold
# The repair after the tree kept slack in hand at ends that met its margin, which the repair on the global
# routes then found met.
source $::env(PNR_HOOK_HOLD_MISSED)

# Build the tree, then move the port gates
rename clock_tree_synthesis build_clock_tree
proc clock_tree_synthesis {args} {
  build_clock_tree {*}$args
  clock_port_gates_early
}

source flow/hiz_top/clock.tcl
