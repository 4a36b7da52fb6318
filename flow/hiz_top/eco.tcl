# Top-level drain ECO

source flow/lib/stage.tcl
set_thread_count $::env(NUM_CORES)

# Read the routed top of release 1.0 at the slow and fast corners
read_db $::env(ODB_FILE)
define_corners slow fast
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(FAST_MACRO_LIB_FILES)] {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)
file mkdir $reports

# Read the names found in the release 1.0 netlist
source $::env(ECO_NETS)
set inverter [$block findInst $eco_inverter]
set ready_net [$block findNet $eco_ready_net]
if {$inverter eq "NULL" || $ready_net eq "NULL"} {
  error "eco: $eco_inverter or $eco_ready_net is not in the database"
}
set kept {}
foreach name $eco_kept_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name is not in the database"
  }
  lappend kept $net
}
if {[[$inverter findITerm A] getNet] ne $ready_net} {
  error "eco: $eco_inverter does not read $eco_ready_net"
}
puts "eco: the drain condition reads $eco_ready_net through $eco_inverter, [llength $kept] AND inputs kept"
set drain_gate [$block findInst $eco_drain_gate]
if {$drain_gate eq "NULL"} {
  error "eco: $eco_drain_gate is not in the database"
}
set register_nets {}
foreach name $eco_register_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name is not in the database"
  }
  lappend register_nets $net
}
if {[llength $register_nets] != 8} {
  error "eco: [llength $register_nets] register nets, expected 8"
}

# Lock every cell in place
# Only the new gates and the fill beside them may then move.
set statuses {}
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}

# Build the credit-free AND in two gates
# The first gate takes all but three kept inputs, and the second ANDs its output with those three.
set and_cells {2 AND2x2_ASAP7_75t_R 3 AND3x1_ASAP7_75t_R 4 AND4x1_ASAP7_75t_R 5 AND5x1_ASAP7_75t_R}
set split [expr {[llength $kept] - 3}]
set groups [list [lrange $kept 0 [expr {$split - 1}]] [lrange $kept $split end]]
set partial [odb::dbNet_create $block eco_drain_partial]
set ready [odb::dbNet_create $block eco_drain_ready]
set inverter_box [$inverter getBBox]
set x [$inverter_box xMin]
set y [$inverter_box yMin]
set new_insts {}
foreach group $groups output [list $partial $ready] index {0 1} {
  set inputs $group
  if {$index == 1} {
    lappend inputs $partial
  }
  set count [llength $inputs]
  if {$count == 1} {
    error "eco: a gate of one input is not needed here"
  }
  set master [[ord::get_db] findMaster [dict get $and_cells $count]]
  set inst [odb::dbInst_create $block $master eco_drain_and_$index]
  foreach pin {A B C D E} net $inputs {
    if {$net ne ""} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend new_insts $inst
  puts "eco: [$inst getName] ([$master getName]) on [join [lmap net $inputs {$net getName}] { }]"
}

# Move the inverter to the new AND
[$inverter findITerm A] disconnect
[$inverter findITerm A] connect $ready
puts "eco: $eco_inverter now reads eco_drain_ready"

# Flag an update port with two updates or more, beside the drain gate
# Each port's four register outputs are inverted, so an AOI22 and an OAI22 between them give the port's
# count of two or more, and one OR4 joins both ports.
set drain_box [$drain_gate getBBox]
set terms {}
foreach port {0 1} {
  set inputs [lrange $register_nets [expr {4 * $port}] [expr {4 * $port + 3}]]
  foreach kind {AOI22 OAI22} {
    set master [[ord::get_db] findMaster ${kind}xp5_ASAP7_75t_R]
    set name eco_hold_[string tolower $kind]_$port
    set inst [odb::dbInst_create $block $master $name]
    foreach pin {A1 A2 B1 B2} net $inputs {
      [$inst findITerm $pin] connect $net
    }
    set term [odb::dbNet_create $block ${name}_y]
    [$inst findITerm Y] connect $term
    lappend terms $term
    $inst setLocation [$drain_box xMin] [$drain_box yMin]
    $inst setPlacementStatus PLACED
    lappend new_insts $inst
    puts "eco: $name ([$master getName]) on [join [lmap net $inputs {$net getName}] { }]"
  }
}
set hold_after [odb::dbNet_create $block eco_hold_after]
set master [[ord::get_db] findMaster OR4x1_ASAP7_75t_R]
set inst [odb::dbInst_create $block $master eco_hold_or]
foreach pin {A B C D} net $terms {
  [$inst findITerm $pin] connect $net
}
[$inst findITerm Y] connect $hold_after
$inst setLocation [$drain_box xMin] [$drain_box yMin]
$inst setPlacementStatus PLACED
lappend new_insts $inst
puts "eco: eco_hold_or ([$master getName]) on [join [lmap net $terms {$net getName}] { }]"

# Move the drain gate's update inputs to the new OR
# Both pins take the same net, since an OR reads a repeated input once.
set released {}
foreach pin $eco_drain_pins {
  set iterm [$drain_gate findITerm $pin]
  lappend released [$iterm getNet]
  $iterm disconnect
  $iterm connect $hold_after
}
puts "eco: $eco_drain_gate pins $eco_drain_pins now read eco_hold_after"

# Clear the fill beside the inverter and the drain gate
# The new gates are legalized into the space that the removed fill cells leave, in the rows of these two
# cells and the rows above and below them.
set reach_x [expr {round(1.5 * $dbu)}]
set reach_y [expr {round(0.3 * $dbu)}]
foreach anchor [list $inverter $drain_gate] {
  set anchor_x [[$anchor getBBox] xMin]
  set anchor_y [[$anchor getBBox] yMin]
  set removed {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(FILLER|DECAP)} $name]} {
      continue
    }
    set box [$inst getBBox]
    if {abs([$box xMin] - $anchor_x) <= $reach_x && abs([$box yMin] - $anchor_y) <= $reach_y} {
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
  }
  puts "eco: [llength $removed] fill cells removed around [$anchor getName]"
}

# Legalize the new gates and fill the gaps again
detailed_placement
check_placement
filler_placement $::env(FILL_CELLS)
check_placement
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]]} {
    $inst setPlacementStatus [dict get $statuses [$inst getName]]
  }
}
foreach inst $new_insts {
  set box [$inst getBBox]
  puts [format "eco: %s placed at (%.3f, %.3f)" [$inst getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
global_connect

# Route the changed nets again
# Every net that gained or lost a pin loses its wires and is routed afresh, and every other wire stays.
set changed [concat [list $ready_net $partial $ready] $kept $register_nets $terms [list $hold_after] $released]
set_global_routing_layer_adjustment M2 $::env(GRT_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(GRT_ADJUST_M3)
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)
global_route -start_incremental
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "eco: [llength $changed] nets routed again: [join [lmap net $changed {$net getName}] { }]"
detailed_route -output_drc $reports/eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
set report [open $reports/eco_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
puts "eco: $markers markers left"
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
puts "eco: $antennas antenna violations"
source $::env(PNR_HOOK_WIRING)

# Write the changed top
save_stage route

# Time on extracted wires
source $::env(PNR_HOOK_EXTRACT)
foreach corner {slow fast} {
  puts [format "eco: %s corner, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}
foreach inst $new_insts {
  report_checks -through [get_pins [$inst getName]/Y] -path_delay max -format full_clock_expanded
  report_checks -through [get_pins [$inst getName]/Y] -path_delay min -format full_clock_expanded
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
