# Floorplan and scan check

source flow/lib/check.tcl

# Scan flops and the scan output that a net reaches through buffers and inverters
proc chain_loads {net port} {
  set flops {}
  set ends 0
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        set ends 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend pending [[$inst getFirstOutput] getNet]
      }
    }
  }
  list $flops $ends
}

# Read the placed design
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check: [$block getName] from $::env(DEF_FILE)"

# Apply a deliberate fault for the test case
if {[info exists ::env(CHECK_CASE)]} {
  puts "check: applying $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

# Check the utilization
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
set target $::env(CORE_UTILIZATION)
puts [format "check: utilization %.1f%%, target %s%%" $utilization $target]
if {abs($utilization - $target) > 1.5} {
  fault [format "utilization %.1f%% is more than 1.5 points from %s%%" $utilization $target]
}

# Check the macros: placed, inside the core, on the grid, apart, pins towards the centre
set grid [$tech getManufacturingGrid]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
puts "check: [llength $macros] macros"
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "macro $name is [$macro getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name lies outside the core"
  }
  lassign [$macro getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fault "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other ne $macro && [overlap [corners $box] [corners [$other getBBox]]]} {
      fault "macro $name overlaps [$other getName]"
    }
  }
  set pin_x {}
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      lappend pin_x [[$iterm getBBox] xMin]
    }
  }
  set pin_x [lsort -integer $pin_x]
  set macro_centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_side [expr {[lindex $pin_x 0] > $macro_centre ? 1 : -1}]
  set centre_side [expr {$centre > $macro_centre ? 1 : -1}]
  if {[lindex $pin_x 0] <= $macro_centre && [lindex $pin_x end] > $macro_centre} {
    fault "macro $name has pins on both sides"
  } elseif {$pin_side != $centre_side} {
    fault "macro $name ([$macro getOrient]) has its pins away from the centre"
  }
}

# Check the keep-outs around the macros
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach macro $macros {
  set box [$macro getBBox]
  set keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  foreach cell $cells {
    if {[overlap $keep_out [corners [$cell getBBox]]]} {
      fault "cell [$cell getName] lies in the keep-out of [$macro getName]"
    }
  }
}

# Check the pin sides and layers
set top_layer $::env(MAX_ROUTING_LAYER)
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set limits [open $::env(LIMITS_FILE)]
regexp {top_layer\s*=\s*"([^"]+)"} [read $limits] -> limit_layer
close $limits
puts "check: top routing layer $top_layer, limit $limit_layer"
if {$top_layer ne $limit_layer} {
  fault "the flow routes up to $top_layer, the limit is $limit_layer"
}
set supply_layer $::env(SUPPLY_PIN_LAYER)
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set layers {}
  set off_edge 0
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend layers [[$shape getTechLayer] getName]
      if {[$shape yMin] != [$die yMin]} {
        set off_edge 1
      }
    }
  }
  set layers [lsort -unique $layers]
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {$layers ne $supply_layer} {
      fault "supply pin $name is on [join $layers], not $supply_layer"
    }
    continue
  }
  incr signal_pins
  if {[llength $layers] == 0} {
    fault "pin $name is not placed"
  }
  foreach layer $layers {
    if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
      fault "pin $name is on $layer, above $top_layer"
    }
  }
  if {$off_edge} {
    fault "pin $name is not on the south edge"
  }
}
puts "check: $signal_pins signal pins"

# Check that every flop is a scan flop
set scan_flops {}
foreach cell $cells {
  set master [[$cell getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan_flops [$cell getName]
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    fault "flop [$cell getName] ($master) is not a scan flop"
  }
}
puts "check: [llength $scan_flops] scan flops"

# Trace each chain from its scan input to its scan output
set chains $::env(SCAN_CHAINS)
array set seen {}
set lengths {}
for {set k 0} {$k < $chains} {incr k} {
  set input [$block findBTerm "scan_in\[$k\]"]
  set output [$block findBTerm "scan_out\[$k\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    fault "chain $k has no scan_in or scan_out port"
    continue
  }
  set net [$input getNet]
  set length 0
  set ends 0
  while {1} {
    lassign [chain_loads $net "scan_out\[$k\]"] next ends
    if {[llength $next] != 1} {
      break
    }
    set flop [lindex $next 0]
    if {[info exists seen([$flop getName])]} {
      fault "flop [$flop getName] is on two chains"
      break
    }
    set seen([$flop getName]) $k
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {!$ends} {
    fault "chain $k breaks after $length flops"
  }
  puts "check: chain $k has $length flops"
  lappend lengths $length
}
set on_chains [array size seen]
if {$on_chains != [llength $scan_flops]} {
  fault "[expr {[llength $scan_flops] - $on_chains}] scan flops are on no chain"
}
if {[llength $lengths] > 0} {
  set lengths [lsort -integer $lengths]
  if {[lindex $lengths end] - [lindex $lengths 0] > 1} {
    fault "chains are unbalanced, from [lindex $lengths 0] to [lindex $lengths end] flops"
  }
}

# Report
if {$faults > 0} {
  puts "check: FAIL, $faults faults"
  exit 1
}
puts "check: PASS"
