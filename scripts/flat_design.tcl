# Both levels of the final layout, linked flat

# Read both final netlists and link the top
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(CORNER_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP_DESIGN) -hier
# The linker gives every copy of the slice but the first a module of its own (hiz_slice_u_slice1).
set slices {}
foreach cell [get_cells -filter "is_hierarchical == 1" *] {
  if {[string match $::env(SLICE_DESIGN)* [get_property $cell ref_name]]} {
    lappend slices [get_full_name $cell]
  }
}
set slices [lsort -dictionary $slices]
puts "flat: [sta::network_leaf_instance_count] leaf instances, slices $slices"
if {[llength $slices] == 0} {
  puts "FAULT: no instance of $::env(SLICE_DESIGN) in $::env(TOP_DESIGN)"
  exit 1
}

# Apply a deliberate fault for the test case
if {[info exists ::env(CHECK_CASE)]} {
  puts "flat: applying $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

# Read each slice's parasitics by its path, then the top's
foreach slice $slices {
  read_spef -path $slice $::env(SLICE_SPEF)
}
read_spef $::env(TOP_SPEF)
puts "flat: parasitics from $::env(SLICE_SPEF) for each slice and $::env(TOP_SPEF)"
