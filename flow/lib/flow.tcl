# Flow procedures

set root [pwd]
set build $::env(FLOW_BUILD)
source $root/flow/lib/kit.tcl
source $root/flow/kit/cells.tcl
source $root/flow/kit/clock_cells.tcl
source $root/flow/$::env(FLOW_LEVEL)/setup.tcl
set_thread_count $::env(FLOW_THREADS)

proc log_step {text} {
  puts "flow: $::design: $text"
}

# Libraries for every corner, for the kit's cells, the macros and the blocks
proc read_libraries {{corners {slow fast}}} {
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner [kit_liberty $corner]
    foreach macro $::macros { read_liberty -corner $corner [macro_liberty $macro $corner] }
    foreach block $::blocks { read_liberty -corner $corner [block_liberty $block $corner] }
  }
}

proc read_physical {} {
  read_lef [kit_tech_lef]
  read_lef [kit_cell_lef]
  foreach macro $::macros { read_lef [macro_lef $macro] }
  foreach block $::blocks { read_lef [block_lef $block] }
}

# Constraints, failing on any that matches nothing
proc read_constraints {} {
  set sdc $::env(FLOW_SDC)
  if {![file exists $sdc]} { error "flow: constraints $sdc not found" }
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -inline -line {^.*(?:not found|no valid objects).*$} $messages]
  if {[llength $unmatched] > 0} {
    error "flow: [llength $unmatched] constraints in $sdc match nothing"
  }
  # Use the level's own fitted layer RC where it has one
  set rc $::root/flow/$::env(FLOW_LEVEL)/rc.tcl
  if {![file exists $rc]} { set rc $::root/flow/kit/rc.tcl }
  source $rc
  set_dont_use $::dont_use_cells
}

# Every endpoint timed by some clock
# check_setup counts an endpoint bounded only by set_max_delay as
# unconstrained, and misses an output that has only a min delay, so the
# endpoints are judged by their setup slack instead. Register inputs and
# output ports that can switch must have a finite one.
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -no_clock -multiple_clock -loops
  set messages [string trim [utl::teeStringEnd]]
  if {$messages ne ""} { error "flow: check_setup found unclocked registers or loops" }
  set endpoints {}
  foreach pin [get_pins -of_objects [all_registers] -filter "direction == input"] {
    if {[get_property $pin is_clock] || [get_property $pin is_register_clock]} continue
    if {[sta::pin_sim_logic_value $pin] eq "X"} { lappend endpoints $pin }
  }
  foreach port [get_ports -filter "direction == output"] {
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] eq "X"} { lappend endpoints $port }
  }
  set unconstrained {}
  set excused 0
  foreach endpoint $endpoints {
    set slack [get_property $endpoint slack_max]
    if {$slack ne "INF" && $slack < 1e20} continue
    set name [get_full_name $endpoint]
    if {[llength [lmap pattern $::excused_endpoints { expr {[string match $pattern $name] ? 1 : [continue]} }]]} {
      incr excused
    } else {
      lappend unconstrained $name
    }
  }
  if {[llength $unconstrained] > 0} {
    puts "flow: unconstrained endpoints: [lrange $unconstrained 0 19]"
    error "flow: [llength $unconstrained] of [llength $endpoints] endpoints have no setup constraint"
  }
  log_step "[expr {[llength $endpoints] - $excused}] endpoints constrained, $excused excused"
}

proc open_stage {name {corners {slow fast}}} {
  read_libraries $corners
  read_db $::build/$name.odb
  read_constraints
  set_routing_layers -signal [join $::signal_layers -]
}

proc save_stage {name} {
  write_db $::build/$name.tmp.odb
  file rename -force $::build/$name.tmp.odb $::build/$name.odb
  log_step "saved $name.odb"
}

# Slack, area and electrical figures of a stage
proc report_stage {name} {
  estimate_parasitics -placement
  set file $::build/$name.rpt
  report_worst_slack -max -digits 3 > $file
  report_tns -digits 3 >> $file
  report_design_area >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_checks -path_delay max -group_path_count 40 -sort_by_slack -format end >> $file
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $file
  log_step "$name worst slack [sta::format_time [sta::worst_slack_cmd max] 3] ns, total [sta::format_time [sta::total_negative_slack_cmd max] 3] ns"
}

# Macros placed, fixed, on the manufacturing grid, inside the core and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set faults 0
  set placed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set problems {}
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "status [$inst getPlacementStatus]" }
    if {[$inst getOrient] ni {R0 MX MY R180}} { lappend problems "orientation [$inst getOrient]" }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { lappend problems "off the manufacturing grid" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "outside the core"
    }
    foreach other $placed {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend problems "overlaps [$other getName]"
      }
    }
    lappend placed $inst
    if {[llength $problems] > 0} {
      puts "flow: macro $name: [join $problems {, }]"
      incr faults
    }
  }
  if {$faults > 0} { error "flow: $faults illegal macros" }
  log_step "[llength $placed] macros legal"
}

# Supply pins all joined, and each supply net one connected grid
proc check_supplies {} {
  set block [ord::get_db_block]
  set floating 0
  foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$term getNet] eq "NULL"} {
        puts "flow: supply pin [$inst getName]/[[$term getMTerm] getName] is not connected"
        incr floating
      }
    }
  }
  if {$floating > 0} { error "flow: $floating supply pins not connected" }
  foreach net {VDD VSS} {
    utl::teeStringBegin
    set failed [catch {check_power_grid -net $net} message]
    set messages [utl::teeStringEnd]
    if {$failed || [regexp -nocase {unconnected|PSM-00(38|39|69)} $messages]} {
      error "flow: supply net $net is not one connected grid: $message"
    }
  }
  log_step "supplies connected"
}

# Detailed routing with antenna repair
# Each round of antenna repair reroutes only the nets that the new diodes
# touch.
proc route_with_antennas {name} {
  if {![info exists ::route_end_iter]} { set ::route_end_iter 64 }
  if {![info exists ::antenna_rounds]} { set ::antenna_rounds 3 }
  detailed_route -output_drc $::build/${name}_drc.rpt -droute_end_iter $::route_end_iter -verbose 1
  for {set round 0} {$round < $::antenna_rounds && [check_antennas -report_file $::build/${name}_antennas.rpt] > 0} {incr round} {
    repair_antennas [lindex $::antenna_cell 0] -ratio_margin 10
    detailed_route -output_drc $::build/${name}_drc.rpt -droute_end_iter $::route_end_iter -verbose 1
  }
}
