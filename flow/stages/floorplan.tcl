# Floorplan
source flow/lib/flow.tcl

# Read the netlist
read_physical
read_libraries
read_verilog $build/synth.v
link_design $design
read_constraints

# Strip the synthesis buffers
# Placement-based repair rebuffers with real distances.
remove_buffers

# Lay out the level
source flow/$::env(FLOW_LEVEL)/floorplan.tcl

# Check the result
check_macros
save_stage floorplan
