# Top-level power grid

# Connect the supplies
# The switched rule comes first because the first rule that matches a pin
# wins, and the slices take VDD_SW whatever their own pins are called.
set slice_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "hiz_slice"} {
    lappend slice_names [$inst getName]
  }
}
add_global_connection -net VDD_SW -inst_pattern [join $slice_names |] -pin_pattern {^VDD.*$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW

# Grid of the top's own cells
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins

# Each bump feeds some 10 mA, and the four level-1 macros draw 40 mA of it
# within 80 um. Straps of 1.6 um every 12 um on M8 and M9 left 4.3% of drop,
# most of it in the straps next to the bumps. At 1.9 um every 6 um (the
# widest that keeps 1.1 um apart, where the deck wants 1 um beside straps
# over 1 um wide and 2 um at most) a pad covers two or three straps of its
# net. M7 every 5.4 um and M5 every 2.7 um carry the current down to the rows.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M8 -width 1.9 -spacing 1.1 -pitch 6.0 -offset 2.0 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M9 -width 1.9 -spacing 1.1 -pitch 6.0 -offset 2.0 -nets {VDD VSS}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.1
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Grid over the slices
# It carries the switched rail from M9 down to the slices' M6 pins. Its
# halo takes the channels and the margins at the die edge, where the top has
# no rows, and stops at the strip under the slice pins. Each slice draws
# 71 mA through 18 M6 rails of each net, and the top's M7 carries no signal
# over it, so M7 stands every 1.8 um there.
define_pdn_grid -name slices -macro -cells hiz_slice -voltage_domains CORE \
  -halo [list $edge 0 $edge $edge]
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.356 -pitch 1.8 -offset 1.0 -nets {VDD_SW VSS}
add_pdn_stripe -grid slices -layer M8 -width 1.9 -spacing 1.1 -pitch 6.0 -offset 2.0 -nets {VDD_SW VSS}
add_pdn_stripe -grid slices -layer M9 -width 1.9 -spacing 1.1 -pitch 6.0 -offset 2.0 -nets {VDD_SW VSS}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8} -cut_pitch 0.1
add_pdn_connect -grid slices -layers {M8 M9} -cut_pitch 0.114

# Grid of the level-1 macros
# Each macro draws 7 mW on its M4 rails. Over its 8.4 um width the top's
# M5 gave it one or two straps of each net, and its drop rose 10 mV above
# that of the rows around it. Its own grid puts four M5 straps 2 um in from
# its edge, clear of the pin column, and M6 every 1.2 um up to the top's M7.
define_pdn_grid -name level1 -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid level1 -layer M5 -width 0.12 -spacing 0.48 -pitch 1.2 -offset 2.0 -number_of_straps 4 -nets {VDD VSS}
add_pdn_stripe -grid level1 -layer M6 -width 0.288 -spacing 0.312 -pitch 1.2 -offset 0.6 -nets {VDD VSS}
add_pdn_connect -grid level1 -layers {M4 M5}
add_pdn_connect -grid level1 -layers {M5 M6}
add_pdn_connect -grid level1 -layers {M6 M7} -cut_pitch 0.078

# Keep the top's M8 and M9 out of the free corner east of u_slice1
# The columns that join the slice grids run through it on M9, and their feeds on M8.
set corner_north [[[ord::get_db_block] findInst [lindex $slices 1]] getBBox]
set corner_south [[[ord::get_db_block] findInst [lindex $slices 2]] getBBox]
set corner_keepouts {}
foreach layer {M8 M9} {
  lappend corner_keepouts [odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] \
    [expr {[$corner_north xMax] - [ord::microns_to_dbu 1.0]}] [expr {[$corner_south yMax] - [ord::microns_to_dbu 9.0]}] \
    [expr {[$corner_south xMin] - [ord::microns_to_dbu $edge]}] [expr {[$corner_north yMin] - [ord::microns_to_dbu 2.0]}]]
}
pdngen
foreach keepout $corner_keepouts {
  odb::dbObstruction_destroy $keepout
}

# Join the slice grids
# Every macro grid stands apart, so short M8 pieces bridge each channel
# between the straps of two slices, and two M9 columns in the free corner
# east of u_slice1 join its grid to that of u_slice2 (VDD_SW) and to the
# top's northwest strip (VSS). The columns stand 1.2 um apart, because
# M9 wider than 1 um needs 1 um of spacing along a long run.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
proc layer_boxes {net_name layer} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}
proc add_box {net_name layer x1 y1 x2 y2} {
  set swire [lindex [[[ord::get_db_block] findNet $net_name] getSWires] 0]
  odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
}

# Find an M8 to M9 via of the grid to copy
set stack_via {}
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] && $stack_via eq {}} {
      set via [$box getBlockVia]
      if {$via ne "NULL" && $via ne {} && [[$via getBottomLayer] getName] eq "M8" && [[$via getTopLayer] getName] eq "M9"} {
        lassign [$box getViaXY] via_x via_y
        set stack_via [list $via [expr {($via_x - [$box xMin]) - ([$box xMax] - [$box xMin]) / 2}] \
          [expr {($via_y - [$box yMin]) - ([$box yMax] - [$box yMin]) / 2}]]
      }
    }
  }
}
proc add_via {net_name x y} {
  global stack_via
  lassign $stack_via via dx dy
  set swire [lindex [[[ord::get_db_block] findNet $net_name] getSWires] 0]
  odb::dbSBox_create $swire $via [expr {$x + $dx}] [expr {$y + $dy}] STRIPE
}

# Bridge the channels on M8
set bridge_gap [ord::microns_to_dbu [expr {$channel + 2 * $edge + 4.0}]]
set bridge_space [ord::microns_to_dbu 0.5]
set bridges 0
foreach net_name {VDD_SW VSS} {
  set boxes [layer_boxes $net_name $m8]
  foreach left $boxes {
    lassign $left lx1 ly1 lx2 ly2
    set nearest {}
    foreach right $boxes {
      lassign $right rx1 ry1 rx2 ry2
      if {$ry1 == $ly1 && $ry2 == $ly2 && $rx1 > $lx2 && $rx1 - $lx2 < $bridge_gap} {
        if {$nearest eq {} || $rx1 < $nearest} {
          set nearest $rx1
        }
      }
    }
    if {$nearest eq {}} {
      continue
    }
    set clear 1
    foreach other {VDD VDD_SW VSS} {
      foreach box [layer_boxes $other $m8] {
        lassign $box ox1 oy1 ox2 oy2
        if {$ox1 < $nearest && $ox2 > $lx2 && $oy1 < $ly2 + $bridge_space && $oy2 > $ly1 - $bridge_space} {
          set clear 0
        }
      }
    }
    if {$clear} {
      add_box $net_name $m8 $lx2 $ly1 $nearest $ly2
      incr bridges
    }
  }
}
puts "pdn: $bridges channel bridges on M8"

# Pick the straps that face the free corner
# Of u_slice1 the lowest M8 strap of each net, of u_slice2 the highest,
# and of the top the highest VSS strap below u_slice1. A strap may run up
# to 1 um past its slice, to the last via of the M7 straps.
set north_box [[$block findInst [lindex $slices 1]] getBBox]
set south_box [[$block findInst [lindex $slices 2]] getBBox]
proc corner_strap {net_name layer x_min x_max y_min y_max pick} {
  set found {}
  set reach [ord::microns_to_dbu 1.0]
  foreach box [layer_boxes $net_name $layer] {
    lassign $box x1 y1 x2 y2
    if {$x1 >= $x_min - $reach && $x2 <= $x_max + $reach && $y1 >= $y_min && $y2 <= $y_max} {
      if {$found eq {} || ($pick eq "low" && $y1 < [lindex $found 1]) || ($pick eq "high" && $y1 > [lindex $found 1])} {
        set found $box
      }
    }
  }
  if {$found eq {}} {
    error "pdn: no $net_name strap on [$layer getName] by the corner"
  }
  return $found
}
set strap_width [ord::microns_to_dbu 1.6]
set column_x [expr {[$north_box xMax] + [ord::microns_to_dbu 0.4]}]
foreach net_name {VDD_SW VSS} {
  set straps [list [corner_strap $net_name $m8 [$north_box xMin] [$north_box xMax] [$north_box yMin] [$north_box yMax] low] \
    [corner_strap $net_name $m8 [$south_box xMin] [$south_box xMax] [$south_box yMin] \
      [expr {[$south_box yMax] + [ord::microns_to_dbu $edge]}] high]]
  if {$net_name eq "VSS"} {
    lappend straps [corner_strap VSS $m8 0 [expr {[$north_box xMax] + [ord::microns_to_dbu $edge]}] [$south_box yMax] \
      [$north_box yMin] high]
  }
  set column [list $column_x [lindex $straps 1 1] [expr {$column_x + $strap_width}] [lindex $straps 0 3]]
  add_box $net_name $m9 {*}$column

  # Reach the column from each strap
  foreach strap $straps {
    lassign $strap x1 y1 x2 y2
    if {$x1 > [lindex $column 2]} {
      add_box $net_name $m8 [lindex $column 0] $y1 $x1 $y2
    } else {
      add_box $net_name $m8 $x2 $y1 [lindex $column 2] $y2
    }
    add_via $net_name [expr {$column_x + $strap_width / 2}] [expr {($y1 + $y2) / 2}]
  }
  puts [format "pdn: %s column on M9 at x %.3f from y %.3f to %.3f" $net_name [ord::dbu_to_microns $column_x] \
    [ord::dbu_to_microns [lindex $column 1]] [ord::dbu_to_microns [lindex $column 3]]]
  set column_x [expr {$column_x + $strap_width + [ord::microns_to_dbu 1.2]}]
}

# Make pins of the M9 straps
# A macro grid makes no pins, so the straps of both grids become pins here.
# Every slice grid is then fed at its own pins, as the bumps over it do.
foreach net_name {VDD VDD_SW VSS} {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $bpin setPlacementStatus FIRM
      }
    }
  }
}

# Lay out the bumps
# Bumps stand on a 48 um grid with power and ground alternating, so every
# bump has ground bumps on its four sides. A power bump over a slice feeds
# VDD_SW and one elsewhere VDD. Each bump is fed into the M9 straps of its
# net under its pad, at three points along each strap.
# The drop analysis feeds each slice's current in at the middle of its pins
# and the level-1 macros draw 40 mA in the south strip, so the drop follows
# where the columns fall. With the first column 24 um from the west edge,
# VSS read 10.5 mV at u_slice3 and 10.2 mV beside the level-1 macros; with
# it at 40 um, the worst of the three nets reads 9.4 mV.
set bump_pitch 48.0
set bump_pad 16.0
set bump_x0 40.0
set bump_y0 24.0
set straps {}
foreach net_name {VDD VDD_SW VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        lappend straps [list $net_name [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
          [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
  }
}
set slice_areas {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hiz_slice"} {
    set box [$inst getBBox]
    lappend slice_areas [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}
set die_points {}
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  lappend die_points [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
proc inside_die {x y} {
  global die_points
  set inside 0
  set count [llength $die_points]
  for {set k 0} {$k < $count} {incr k} {
    lassign [lindex $die_points $k] x1 y1
    lassign [lindex $die_points [expr {($k + 1) % $count}]] x2 y2
    if {($y1 > $y) != ($y2 > $y) && $x < $x1 + ($y - $y1) * ($x2 - $x1) / ($y2 - $y1)} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}
set bumps {}
set half [expr {$bump_pad / 2}]
set die_box [$block getDieArea]
set columns [expr {int(([ord::dbu_to_microns [$die_box xMax]] - $bump_x0 - $half) / $bump_pitch) + 1}]
set rows [expr {int(([ord::dbu_to_microns [$die_box yMax]] - $bump_y0 - $half) / $bump_pitch) + 1}]
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set x [expr {$bump_x0 + $i * $bump_pitch}]
    set y [expr {$bump_y0 + $j * $bump_pitch}]
    if {![inside_die [expr {$x - $half}] [expr {$y - $half}]] || ![inside_die [expr {$x + $half}] [expr {$y + $half}]] ||
        ![inside_die [expr {$x - $half}] [expr {$y + $half}]] || ![inside_die [expr {$x + $half}] [expr {$y - $half}]]} {
      continue
    }
    set net VSS
    if {($i + $j) % 2 == 0} {
      set net VDD
      foreach area $slice_areas {
        lassign $area x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
          set net VDD_SW
        }
      }
    }
    set points {}
    foreach strap $straps {
      lassign $strap strap_net x1 y1 x2 y2
      if {$strap_net ne $net || $x2 < $x - $half || $x1 > $x + $half} {
        continue
      }
      foreach dy [list [expr {-$half + 2.0}] 0.0 [expr {$half - 2.0}]] {
        set point_y [expr {$y + $dy}]
        if {$point_y > $y1 && $point_y < $y2} {
          lappend points [list [expr {($x1 + $x2) / 2}] $point_y]
        }
      }
    }
    lappend bumps [list $net $x $y $points]
  }
}

# Write the bumps for the sign-off and for the drop analysis
set bump_file [open $results/bumps.csv w]
puts $bump_file "net,x_um,y_um,feed_points"
set sources_file [open $results/power_sources.toml w]
puts $sources_file "# Bump feed points of the grid step, before flow/hiz_top/bumps.tcl moves each bump that feeds nothing."
puts $sources_file ""
puts $sources_file "\[power\]"
foreach net_name {VDD VDD_SW VSS} {
  set entries {}
  set vsrc [open $results/bumps_$net_name.vsrc w]
  foreach bump $bumps {
    lassign $bump net x y points
    if {$net ne $net_name} {
      continue
    }
    puts $bump_file "$net,$x,$y,[llength $points]"
    puts $vsrc [format "%.3f, %.3f, %.1f, %.2f" $x $y $bump_pad [expr {$net eq "VSS" ? 0.0 : 0.63}]]
    foreach point $points {
      lappend entries [format {["M9", %.3f, %.3f]} {*}$point]
    }
  }
  close $vsrc
  puts $sources_file "sources.$net_name = \[\n  [join $entries ",\n  "]\n\]"
  puts "pdn: $net_name [llength $entries] feed points"
}
close $sources_file
close $bump_file
