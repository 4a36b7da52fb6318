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
select -type Inst -name "eco_drain_and_*" -highlight 0
foreach net $::env(PICTURE_NETS) {
  select -type Net -name $net -highlight 1
}

# Save the area around the new gates
set block [ord::get_db_block]
set box [[$block findInst eco_drain_and_0] getBBox]
set x [ord::dbu_to_microns [$box xMin]]
set y [ord::dbu_to_microns [$box yMin]]
set reach 12
save_image -area [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]] \
  -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
puts "picture: $::env(PICTURE_PNG)"
