# Power grid
source flow/lib/flow.tcl
open_stage scan

# Build the level's grid
source flow/$::env(FLOW_LEVEL)/grid.tcl

# Check that every supply pin reaches the grid
check_supplies
save_stage pdn
