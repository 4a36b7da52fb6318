# Top bump map

# The grid step lays the bumps out and gives a power bump VDD_SW when its centre lies over a slice.
# The narrow slices put two power bumps of the north half (x 88 um) over the channel between u_slice0 and
# u_slice1, where no VDD strap runs, so they fed nothing. Such a bump takes the other power net whose M9 straps lie
# under its pad, and every bump must then feed at least one point.
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set m9 [[ord::get_db_tech] findLayer M9]
set pad $::env(BUMP_PAD)
set half [expr {$pad / 2.0}]
set outputs $::env(BUMP_DIR)
file mkdir $outputs

# Collect the M9 straps of each net
set straps {}
foreach net_name {VDD VDD_SW VSS} {
  dict set straps $net_name {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        dict lappend straps $net_name [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
          [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
  }
}

# Feed a bump into each strap of its net under its pad, at three points along the strap
proc feed_points {net_name x y} {
  global straps half
  set points {}
  foreach strap [dict get $straps $net_name] {
    lassign $strap x1 y1 x2 y2
    if {$x2 < $x - $half || $x1 > $x + $half} {
      continue
    }
    foreach dy [list [expr {-$half + 2.0}] 0.0 [expr {$half - 2.0}]] {
      if {$y + $dy > $y1 && $y + $dy < $y2} {
        lappend points [list [expr {($x1 + $x2) / 2.0}] [expr {$y + $dy}]]
      }
    }
  }
  return $points
}

# Read the grid step's bumps and move each dead power bump to the other power net
set source [open $::env(BUMP_MAP)]
set lines [split [string trim [read $source]] "\n"]
close $source
set bumps {}
set moved 0
foreach line [lrange $lines 1 end] {
  lassign [split $line ,] net x y
  set points [feed_points $net $x $y]
  if {[llength $points] == 0 && $net ne "VSS"} {
    set other [expr {$net eq "VDD" ? "VDD_SW" : "VDD"}]
    set points [feed_points $other $x $y]
    puts "bumps: power bump at ($x, $y) um reaches no $net strap, [llength $points] feed points on $other"
    set net $other
    incr moved
  }
  if {[llength $points] == 0} {
    error "bumps: $net bump at ($x, $y) um feeds no strap"
  }
  lappend bumps [list $net $x $y $points]
}
puts "bumps: [llength $bumps] bumps, $moved moved to the other power net"

# Write the map, the sign-off's feed points and the drop analysis's sources
set map [open $outputs/bumps.csv w]
puts $map "net,x_um,y_um,feed_points"
set sources [open $outputs/power_sources.toml w]
puts $sources "# Bump feed points of the top at grade $::env(GRADE), written by flow/hiz_top/bumps.tcl;\
  signoff/hiz_top-$::env(GRADE).power.toml is a copy."
puts $sources "\n\[power\]"
foreach net_name {VDD VDD_SW VSS} {
  set entries {}
  set vsrc [open $outputs/bumps_$net_name.vsrc w]
  foreach bump $bumps {
    lassign $bump net x y points
    if {$net ne $net_name} {
      continue
    }
    puts $map "$net,$x,$y,[llength $points]"
    puts $vsrc [format "%.3f, %.3f, %.1f, %.2f" $x $y $pad [expr {$net eq "VSS" ? 0.0 : 0.63}]]
    foreach point $points {
      lappend entries [format {["M9", %.3f, %.3f]} {*}$point]
    }
  }
  close $vsrc
  puts $sources "sources.$net_name = \[\n  [join $entries ",\n  "]\n\]"
  puts "bumps: $net_name [llength [lsearch -all -index 0 $bumps $net_name]] bumps, [llength $entries] feed points"
}
close $sources
close $map
