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

# Write the constraints of the timing views
# The clock port loses its driving cell, because write_timing_model would
# count that cell into every arc and the top adds its own. set_drive does not
# override a driving cell, so the line is left out of a copy instead.
if {$corner eq "sdc"} {
  open_stage placed slow
  write_sdc -no_timestamp $build/${design}_views.tmp.sdc
  set file [open $build/${design}_views.tmp.sdc]
  set lines [split [read $file] \n]
  close $file
  set clock_drive {^set_driving_cell .* \[get_ports \{clk\}\]$}
  if {[llength [lsearch -all -regexp $lines $clock_drive]] != 1} {
    error "flow: expected one driving cell on clk in the written constraints"
  }
  set file [open $build/${design}_views.sdc w]
  puts $file [join [lsearch -all -inline -not -regexp $lines $clock_drive] \n]
  close $file
  file delete $build/${design}_views.tmp.sdc
  log_step "wrote ${design}_views.sdc"
  exit
}

# Write the timing view of one corner
open_stage placed $corner
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner -cell_name $design $build/${design}_$corner.lib
log_step "wrote ${design}_$corner.lib"
