# Port registers clocked early

# After the tree is built, each port clock gate is fed from the net that
# lies PORT_GATE_LEVELS buffers nearer the root, so that the port registers
# behind it are clocked ahead of the mean register.
rename clock_tree_synthesis stage_clock_tree_synthesis
proc clock_tree_synthesis {args} {
  stage_clock_tree_synthesis {*}$args
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![string match {u_port*.u_gate.u_gate} [$inst getName]]} {
      continue
    }
    set pin [$inst findITerm CLK]
    set net [$pin getNet]

    # Walk up the tree one buffer a level
    for {set level 0} {$level < $::env(PORT_GATE_LEVELS)} {incr level} {
      set driver [net_driver $net]
      if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "port-gates: [$inst getName] has no buffer $level levels up"
      }
      set net [[$driver findITerm A] getNet]
    }
    $pin disconnect
    $pin connect $net
    puts "port-gates: [$inst getName] now on [$net getName], $::env(PORT_GATE_LEVELS) levels nearer the root"
  }
}
