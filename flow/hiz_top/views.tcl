# Top views

set_thread_count $::env(NUM_CORES)
source [file join [file dirname [info script]] .. lib views.tcl]
set corner $::env(CORNER)
set views [write_corner_views hiz_top $::env(CORNER_LIB_FILES)]

# Write the abstract once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/hiz_top.lef
  puts "views: abstract $views/hiz_top.lef"
}
