# Clock report faults for the check

# Leave the last slice without its parasitics
set annotated [lrange $annotated 0 end-1]
puts "case: parasitics of [lindex $slices end] left out"

# Cut the clock of slice 2 at its root buffer
set_disable_timing [get_cells u_slice2/clkbuf_0_clk]
puts "case: clock of u_slice2 cut at clkbuf_0_clk"
