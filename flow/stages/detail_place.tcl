# Timing repair and detailed placement
source flow/lib/flow.tcl
source flow/lib/place.tcl
open_stage stitch
release_held_cells
estimate_parasitics -placement

# Repair slew, load and fanout, then setup
# Sizing goes first and buffering only after legalization, because buffers
# added before it strung long chains on side paths that legalization then
# spread apart.
repair_design_rules
repair_timing -setup -setup_margin $setup_margin -skip_buffering
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
remove_buffer_runs
repair_timing -setup -setup_margin $setup_margin -skip_buffering

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

report_stage placed
check_constraints
check_macros
save_stage placed
