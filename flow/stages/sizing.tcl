# Driver sizing on the extraction of the engineering change
# A round of the ECO judges the nets that it finds on the extraction it
# reads, but the buffers that its own repairs put in are judged only by the
# resizer's estimate, which has no parasitics for the nets that the round
# makes. In route-15's top a sg13g2_buf_1 that the second round put in drove
# 1.73 mm of wire to eight pins and read 2.26 ns of slew and 355 fF at
# sign-off. This stage reads the extraction of the ECO's database, sizes up
# the drivers of the nets over the level's limit there (the ECO's own
# procedure, which buffers only a driver that has no larger size), routes the
# changed nets again and saves sized.odb. A level without a sizing file keeps
# the ECO's database as it is.
source flow/lib/flow.tcl
source flow/lib/place.tcl

set level_file flow/$::env(FLOW_LEVEL)/sizing.tcl
if {![file exists $level_file]} {
  file copy -force $build/eco.odb $build/sized.tmp.odb
  file rename -force $build/sized.tmp.odb $build/sized.odb
  log_step "no sizing file for the level: sized.odb is the ECO's database"
  exit
}

set block_views final
set ::clock_tree_built 1
open_stage eco
set block [ord::get_db_block]
source flow/$::env(FLOW_LEVEL)/eco.tcl
source $level_file

# Read the ECO stage's procedures from its file
# Both stages then use one copy of them. (The pattern's first quantifier is
# lazy, which makes the whole pattern lazy in Tcl, so each match ends at the
# procedure's own closing brace.)
set stream [open flow/stages/eco.tcl]
set text [read $stream]
close $stream
foreach name {report_extracted net_signatures upsize_slew_drivers check_changed_nets} {
  if {![regexp "\nproc $name .*?\n\}\n" $text definition]} {
    error "flow: no procedure $name in flow/stages/eco.tcl"
  }
  eval $definition
}
if {![info exists eco_detour_allowance]} { set eco_detour_allowance 400 }
set eco_upsize_slew_limit $sizing_slew_limit

read_spef $build/eco.spef
report_extracted sizing_before
set before [net_signatures]
set cells_before [llength [$block getInsts]]
global_route -start_incremental
upsize_slew_drivers sizing
detailed_placement
check_placement -verbose
set after [net_signatures]
set touched {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} { lappend touched $name }
}
log_step "[expr {[llength [$block getInsts]] - $cells_before}] cells added, [llength $touched] nets to route again"
global_route -end_incremental -congestion_report_file $build/sizing_congestion.rpt
check_changed_nets $touched sizing
route_with_antennas sizing

# Stop on violations that the routing left
set file [open $build/sizing_drc.rpt]
set markers [llength [regexp -all -inline -line {^\s*violation type:} [read $file]]]
close $file
if {$markers > 0} {
  write_db $build/sizing_unclean.odb
  error "flow: the sizing's routing left $markers violations, see $build/sizing_drc.rpt"
}
check_placement -verbose
save_stage sized
