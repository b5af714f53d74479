# Detailed routing
source flow/lib/flow.tcl
set block_views final
set ::clock_tree_built 1
open_stage grt

# Signal nets that the markers of a router report touch
# Every line of the report is read; one that is none of the three kinds
# stops the stage, so that a cut report never reads as clean.
proc marker_nets {report} {
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set nets {}
  foreach line $lines {
    if {[regexp {^\s*$} $line] || [regexp {^\s*(violation type:|bbox = )} $line]} continue
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} { error "flow: unparsed line in $report: $line" }
    # The report writes the database's names, whose bus brackets carry
    # backslashes, so the sources are split on blanks, not read as a list.
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[regexp {^net:(.+)$} $source -> name] && $name ni $::supply_nets} { lappend nets $name }
    }
  }
  return [lsort -unique $nets]
}

proc marker_count {report} {
  set file [open $report]
  set count [llength [regexp -all -inline -line {^\s*violation type:} [read $file]]]
  close $file
  return $count
}

# Route, then route the nets of the last markers again from their guides
# The router can work for dozens of iterations on one or two markers in a
# tile that it never clears: route-11's top kept 2 Metal2 spacing markers
# from its 52nd iteration on, and route-12's routing after its antenna
# diodes kept 2 from its 19th iteration to its 43rd, with one tile on one
# thread for over ten minutes. Where markers remain after the iterations,
# the wires of the signal nets that they touch are taken off and those nets
# are routed again, up to three times.
proc route_clean {name iterations} {
  set report $::build/${name}_drc.rpt
  detailed_route -output_drc $report -droute_end_iter $iterations -verbose 1
  set block [ord::get_db_block]
  for {set pass 1} {$pass <= 3} {incr pass} {
    set markers [marker_count $report]
    if {$markers == 0} break
    set nets [marker_nets $report]
    if {[llength $nets] == 0 || [llength $nets] > 20} break
    log_step "$markers markers left on [llength $nets] signal nets, pass $pass: [join $nets { }]"
    global_route -start_incremental
    foreach net_name $nets {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} { error "flow: no net $net_name of the router's report" }
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $report -droute_end_iter $iterations -verbose 1
  }
}

# Route on the signal layers that open_stage set, and repair antennas
# The first routing has the full 64 iterations. Each routing after new
# diodes starts from a routed design, and has 20 before its markers' nets
# are routed again.
set supply_nets {VDD VSS}
route_clean route 64
for {set round 0} {$round < 3 && [check_antennas -report_file $build/route_antennas.rpt] > 0} {incr round} {
  repair_antennas [lindex $antenna_cell 0] -ratio_margin 10
  route_clean route 20
}

# Stop on violations that the router left
# The iteration limit is only a guard, and a routing that has not converged
# is kept for inspection under another name.
set markers [marker_count $build/route_drc.rpt]
if {$markers > 0} {
  write_db $build/routed_unclean.odb
  error "flow: detailed routing left $markers violations, see $build/route_drc.rpt"
}

check_placement -verbose
save_stage routed
