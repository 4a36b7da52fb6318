# Top timing views

# Write the top's views for the chip from this file alone, with no input driver and no derate, as for the
# slice's views. Scan is off, as in the functional modes.
set constraint_dir [file dirname [info script]]
source $constraint_dir/core_clk.sdc
set_case_analysis 0 [get_ports scan_en]
