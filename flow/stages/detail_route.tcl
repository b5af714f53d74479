# Detailed routing
source flow/lib/flow.tcl
set block_views final
set ::clock_tree_built 1
open_stage grt

# Route on the signal layers that open_stage set, and repair antennas
route_with_antennas route

# Stop on violations that the router left
# The iteration limit is only a guard, and a routing that has not converged
# is kept for inspection under another name.
set markers [llength [regexp -all -inline -line {^\s*violation type:} [read [set file [open $build/route_drc.rpt]]][close $file]]]
if {$markers > 0} {
  write_db $build/routed_unclean.odb
  error "flow: detailed routing left $markers violations, see $build/route_drc.rpt"
}

check_placement -verbose
save_stage routed
