# Top-level placement

source [file join [file dirname [info script]] setup.tcl]
source flow/lib/scan.tcl
source flow/lib/stage.tcl

# Read the constraints
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Place once for the scan order
# The first placement is timing driven too, so the chain order already
# follows where the long link registers end up.
set density 0.6
global_placement -timing_driven -density $density
puts "place: first placement done"

# Stitch the chains by location
source [file join [file dirname [info script]] scan_chains.tcl]

# Place for timing
global_placement -timing_driven -density $density -skip_initial_place
estimate_parasitics -placement
puts "place: global placement done"

# Put each clamp beside its slice pin
# A buffer between a slice output and its clamp sits on VDD with its input
# floating while VDD_SW is off, so the clamp stands at the pin, the net into
# it is kept from repair, and the top buffers only the clamp's output.
set block [ord::get_db_block]
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
set between {}
foreach inst [$block getInsts] {
  if {![string match {g_clamp*u_and} [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    set chain {}
    set driver [net_driver $net]
    while {$driver ne "NULL" && [string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
      set buffer [$driver getInst]
      lappend chain [$buffer getName]
      set driver NULL
      foreach input [$buffer getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set driver [net_driver [$input getNet]]
        }
      }
    }
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "hiz_slice"} {
      lappend between {*}$chain
    }
  }
}
puts "place: [llength $between] buffers between slice outputs and their clamps removed"
if {[llength $between] > 0} {
  remove_buffers {*}$between
}
set halo [ord::microns_to_dbu 2.5]
set clamps 0
foreach inst [$block getInsts] {
  if {![string match {g_clamp*u_and} [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] getName] ne "hiz_slice"} {
        continue
      }
      set pin [$other getBBox]
      set slice [[$other getInst] getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      $inst setLocation $x [expr {[$slice yMin] - $halo - [[$inst getMaster] getHeight]}]
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      $net setDoNotTouch 1
      incr clamps
    }
  }
}
puts "place: $clamps clamps put beside their slice pins"
if {$clamps != 192} {
  error "place: found $clamps clamps at slice pins, expected 192"
}

# Repair slew, load and fanout, then legalize
repair_design
detailed_placement
improve_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/place_checks.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.txt
puts [format "place: WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]

# Write
save_stage place

# Stop on an unconstrained endpoint or an open supply
# Each slice grid is fed at its own bumps, so its parts count as joined
# where they reach a pin.
set block [ord::get_db_block]
if {![check_setup -unconstrained_endpoints]} {
  error "check: unconstrained endpoints"
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "check: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}
source $::env(PNR_HOOK_SUPPLIES)
puts "place: constraints and supplies complete"
