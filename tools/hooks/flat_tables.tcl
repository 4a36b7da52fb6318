# Flat timing, each arc read from its Liberty table alone
#
# laypnr times the inputs of a gate that carry one signal as switching together, and adds a delay for it
# (set_joint_inputs 1, its default). The sign-off's timing reads each arc from its table alone. On the layouts of
# release 1.2 the two readings part where the slice reset is held at 0 by case analysis, as the top's func_off holds
# it: laypnr then adds 24 to 28 ps to each OA332 of the slice's bound compare chain (u_reduce), and read the slow
# corner 184.8 ps short on u_slice*/u_reduce.partial_bounds, where the slice's own sign-off reads +55.9 ps and the
# flat func_on reading +0.8 ps worst. The check therefore reads as the sign-off does, and prints laypnr's default
# reading beside it as a note, which judges nothing.

set_joint_inputs 0
source scripts/flat_timing.tcl

set_joint_inputs 1
puts [format "flat: note: with laypnr's joint inputs (its default), %s %s setup WNS %.1f ps, hold WNS %.1f ps" \
  $corner $mode [sta::worst_slack -max] [sta::worst_slack -min]]
