# Sebastopol-HZ power intent

upf_version 2.1
set_design_top hiz_top

# Supplies
# The chip's power manager switches VDD_SW outside the block. The kit has no
# power switch cell, so this file has no create_power_switch and VDD_SW
# enters as a supply port like VDD.
create_supply_port VDD -direction in
create_supply_port VDD_SW -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS
create_supply_set always_on -function {power VDD} -function {ground VSS}
create_supply_set switched -function {power VDD_SW} -function {ground VSS}

# Domains
create_power_domain TOP -include_scope -supply {primary always_on}
create_power_domain SLICES -elements {u_slice0 u_slice1 u_slice2 u_slice3} -supply {primary switched}

# Supply states
# The voltages are those of the kit's slow, typical and fast corners.
add_port_state VDD -state {on 0.63 0.70 0.77}
add_port_state VDD_SW -state {on 0.63 0.70 0.77} -state {off off}
add_port_state VSS -state {ground 0.0}
create_pst hiz_states -supplies {VDD VDD_SW VSS}
add_pst_state slices_on -pst hiz_states -state {on on ground}
add_pst_state slices_off -pst hiz_states -state {on off ground}

# Clamps
# The RTL already holds one kit AND gate per slice output bit in the top
# (g_clamp), with clamp_transparent on its other input. The strategy
# describes those cells, so no tool is to insert more. Any drive strength
# and threshold flavour of the AND gate may stand in, since repair resizes.
set_isolation slice_clamps -domain SLICES -applies_to outputs -clamp_value 0 \
  -isolation_supply always_on -isolation_signal clamp_transparent -isolation_sense low \
  -location parent
use_interface_cell slice_clamp_cells -domain SLICES -strategy slice_clamps \
  -lib_cells {AND2x2_ASAP7_75t_R AND2x4_ASAP7_75t_R AND2x6_ASAP7_75t_R
              AND2x2_ASAP7_75t_L AND2x4_ASAP7_75t_L AND2x6_ASAP7_75t_L
              AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_SL AND2x6_ASAP7_75t_SL}
