# Picture of the drain ECO

# Read the changed top
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Show cells and the lower signal layers
gui::set_display_controls "*" visible false
foreach layer {M1 M2 M3 M4 M5 V1 V2 V3 V4} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Detailed view" visible true

# Highlight the new gates and the nets routed again
select -type Inst -name "eco_*" -highlight 0
foreach net $::env(PICTURE_NETS) {
  select -type Net -name $net -highlight 1
}

# Save the area around the new gates
set block [ord::get_db_block]
set bounds {}
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]]} {
    set box [$inst getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$bounds eq ""} {
      set bounds $edges
    } else {
      set bounds [list [expr {min([lindex $bounds 0], [lindex $edges 0])}] [expr {min([lindex $bounds 1], [lindex $edges 1])}] \
        [expr {max([lindex $bounds 2], [lindex $edges 2])}] [expr {max([lindex $bounds 3], [lindex $edges 3])}]]
    }
  }
}
if {$bounds eq ""} {
  error "picture: no new gates in $::env(PICTURE_DEF)"
}
set reach 8
lassign [lmap edge $bounds {ord::dbu_to_microns $edge}] x_low y_low x_high y_high
save_image -area [list [expr {$x_low - $reach}] [expr {$y_low - $reach}] [expr {$x_high + $reach}] [expr {$y_high + $reach}]] \
  -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
puts "picture: $::env(PICTURE_PNG)"
