# Global placement
source flow/lib/flow.tcl
source flow/lib/place.tcl
open_stage pdn

# Hold the boundary flops at their pins and the root gates at their ports
place_boundary_flops
place_root_gates

# Give each tied input its own tie cell beside it
repair_tie_fanout -separation 2 [join [lrange $tie_low 0 1] /]
repair_tie_fanout -separation 2 [join [lrange $tie_high 0 1] /]

# Place the rest
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_stage global_place

check_constraints
check_macros
save_stage global_place
