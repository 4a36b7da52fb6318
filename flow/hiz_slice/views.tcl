# Slice views

set_thread_count $::env(NUM_CORES)
source [file join [file dirname [info script]] .. lib views.tcl]
set corner $::env(CORNER)
set views [write_corner_views hiz_slice [concat $::env(CORNER_LIB_FILES) $::env(ADDITIONAL_LIBS)]]
report_clock_skew -setup

# Write the abstract once
# Every layer that the slice uses is blocked over its whole outline, so no top-level wire crosses a slice.
# A blockage over the supply pins puts every via of the top's grid in it, and the router marks each pin,
# so the blockage is then cut back from each pin by the spacing of a pin-wide wire, a gap no wire fits in.
if {$corner ne "slow"} {
  exit 0
}
write_abstract_lef -bloat_occupied_layers $views/hiz_slice_blocked.lef

# Find the supply pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set outline [$block getDieArea]
set width [$outline xMax]
set height [$outline yMax]
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend pins [[$box getTechLayer] getName] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [expr {min([$box getDX], [$box getDY])}]]
    }
  }
}

file delete $views/hiz_slice.lef
set source [open $views/hiz_slice_blocked.lef]
set lef [read $source]
close $source
dict for {layer_name boxes} $pins {
  set layer [[ord::get_db_tech] findLayer $layer_name]

  # Grow each pin by its spacing
  set grown {}
  set edges [list 0 $height]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2 pin_width
    set space [$layer getSpacing $pin_width]
    set y1 [expr {max(0, $y1 - $space)}]
    set y2 [expr {min($height, $y2 + $space)}]
    lappend grown [list [expr {max(0, $x1 - $space)}] $y1 [expr {min($width, $x2 + $space)}] $y2]
    lappend edges $y1 $y2
  }

  # Block what the grown pins leave free, band by band
  set rects {}
  set edges [lsort -integer -unique $edges]
  foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
    set covered {}
    foreach box $grown {
      lassign $box x1 y1 x2 y2
      if {$y1 <= $bottom && $y2 >= $top} {
        lappend covered [list $x1 $x2]
      }
    }
    set x 0
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span x1 x2
      if {$x1 > $x} {
        lappend rects [list $x $bottom $x1 $top]
      }
      set x [expr {max($x, $x2)}]
    }
    if {$x < $width} {
      lappend rects [list $x $bottom $width $top]
    }
  }
  set lines {}
  foreach rect $rects {
    lappend lines [format "     RECT  %s %s %s %s ;" {*}[lmap value $rect {expr {double($value) / $dbu}}]]
  }

  # Replace the layer's blockage
  set whole [format "    LAYER %s ;\n     RECT  0 0 %s %s ;\n" $layer_name \
    [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
  set at [string first $whole $lef [string first "\n  OBS" $lef]]
  if {$at < 0} {
    error "views: no whole-outline blockage on $layer_name in the abstract"
  }
  set cut "    LAYER $layer_name ;\n[join $lines \n]\n"
  set lef [string replace $lef $at [expr {$at + [string length $whole] - 1}] $cut]
  puts "views: $layer_name blockage cut back from [llength $boxes] supply pins, [llength $rects] rectangles"
}
set target [open $views/hiz_slice.lef w]
puts -nonewline $target $lef
close $target
puts "views: abstract $views/hiz_slice.lef"
