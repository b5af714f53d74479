# Partition power grid

# Join the supply pins of cells and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build Metal1 rails under TopMetal1 straps, which are the partition's supply pins
# TopMetal1 straps sit on its own track pitch of 3.28 um.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 52.48 -offset 13.12 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross the macros' upright Metal4 supply pins with Metal5 straps
# A 20 um pitch puts several straps of each net across the macro's narrow
# VDD! band at its pin edge as well as across VDDARRAY!.
define_pdn_grid -name sram -macro -cells $macros -voltage_domains CORE -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
