# Top settings

set design regen_top
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set blocks {regen_part}
set keep_instances {u_ctrl u_chipsynth u_issuer}
set clock_period 8.6805

# Synthesis
# The lanes' descriptor arrays are mapped to registers of their own, so that
# the netlist keeps the RTL's register names.
set map_register_arrays 1

# Constraints
set excused_endpoints {}

# Floorplan
set spine_height 560.0
set spine_utilization 0.55
set partition_gap 20.16
set signal_layers {Metal2 TopMetal1}
set pin_layers {Metal4 Metal3}

# Placement
# The root clock gates are left to the placer, and the clock tree stage
# moves them to the middle of their registers.
set place_density 0.60
set root_gates_at_ports 0
set setup_margin 0.10
