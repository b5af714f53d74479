# Abstract views
source flow/lib/flow.tcl
set corner [string trimleft $::env(FLOW_CORNER) _]

# Write the physical view
if {$corner eq ""} {
  read_db $build/placed.odb
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
  log_step "wrote $design.lef"
  exit
}

# Write the timing view of one corner
# The clock port gets an ideal drive, because the view would otherwise count
# the driving cell into every arc and the top adds its own.
open_stage placed $corner
set_drive 0 [get_ports clk]
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner -cell_name $design $build/${design}_$corner.lib
log_step "wrote ${design}_$corner.lib"
