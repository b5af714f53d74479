# Engineering change on the routed database
# Timing and design rules are judged on the routed database's extracted
# parasitics, which the estimates of the earlier stages miss on long nets.
# Repairs are placed, the changed nets lose their wires, and the router
# routes them again beside the rest. A later round reads the extraction of
# the round before, which a session of its own writes, because extraction
# rewrites the wires that it measures.
source flow/lib/flow.tcl
source flow/lib/place.tcl
set block_views final
set ::clock_tree_built 1
open_stage routed
set block [ord::get_db_block]
source flow/$::env(FLOW_LEVEL)/eco.tcl

# Allow a changed net's guides to reach 400 um beyond its pins' box
# After route-14's first top round, the changed nets' guides reached at most
# 151 um beyond their pins when the router took the wires off itself, and 21
# nets reached over 400 um (up to 1,457 um) when the wires were taken off
# first. In the partition, nets into the SRAM pins go round the macros, up
# to 255 um beyond their pins in either order.
if {![info exists eco_detour_allowance]} { set eco_detour_allowance 400 }

# Summary of the timing and design rules on extracted parasitics
proc report_extracted {name} {
  set file $::build/$name.rpt
  report_worst_slack -max -digits 3 > $file
  report_tns -digits 3 >> $file
  report_worst_slack -min -digits 3 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $file
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 >> $file
  log_step [format "%s worst slack %s ns, total %s ns, worst hold slack %s ns, %d slew and %d capacitance misses" $name \
    [sta::format_time [sta::worst_slack_cmd max] 3] [sta::format_time [sta::total_negative_slack_cmd max] 3] \
    [sta::format_time [sta::worst_slack_cmd min] 3] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Pins and places of every signal net, to find the nets that an edit touched
proc net_signatures {} {
  set found [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$term getMTerm] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach term [$net getBTerms] { lappend pins [$term getName] }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

# Size up the drivers of nets that miss a slew limit on the extraction
# repair_design judges wires by their global routes, which leave out the
# detours and coupling that make these nets slow, so it leaves them as they
# are. Nets are judged against a limit below the cells' own, for the sign-off
# extraction's higher RC, and with the inputs that the constraints hold
# constant set free, as repair_design sees them, since sign-off also judges
# those nets. Each driver takes the largest size of its cell up
# to four times its own, and a driver that has no larger size gets a buffer
# beside it.
proc upsize_slew_drivers {name} {
  set file $::build/${name}_slews.rpt
  foreach port [get_ports -filter "direction == input"] {
    if {[sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1}} { unset_case_analysis $port }
  }
  set_max_transition [expr {$::eco_upsize_slew_limit}] [current_design]
  report_check_types -max_slew -violators > $file
  read_constraints
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  set drivers {}
  set names {}
  foreach inst [$::block getInsts] { dict set names [string map {\\ {}} [$inst getName]] $inst }
  foreach line $lines {
    if {![regexp {^(\S+)/([^/\s]+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> inst_name term_name]} continue
    if {![dict exists $names $inst_name]} { error "flow: no instance $inst_name in $file" }
    set inst [dict get $names $inst_name]
    set net [[$inst findITerm $term_name] getNet]
    set driver [driver_of $net]
    if {$driver ne "" && ![dict exists $drivers $driver]} { dict set drivers $driver $net }
  }
  set sized 0
  set buffered 0
  foreach {driver net} $drivers {
    if {![regexp {^(sg13g2_\w+)_([0-9]+)$} [[$driver getMaster] getName] -> family size]} continue
    set best ""
    foreach larger {2 4 8 16} {
      if {$larger <= $size || $larger > 4 * $size} continue
      set master [[ord::get_db] findMaster ${family}_$larger]
      if {$master ne "NULL" && "${family}_$larger" ni $::dont_use_cells} { set best $master }
    }
    if {$best ne ""} {
      $driver swapMaster $best
      incr sized
      continue
    }
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_buf_4] ${name}_slew_buffer_$buffered]
    set output [odb::dbNet_create $::block ${name}_slew_net_$buffered]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      $term disconnect
      $term connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    lassign [$driver getLocation] x y
    if {![place_near $buffer $x $y]} { error "flow: no free site for [$buffer getName]" }
    $buffer setPlacementStatus PLACED
    incr buffered
  }
  log_step "[expr {[llength $drivers] / 2}] drivers of slow nets: $sized sized up, $buffered buffered"
}

# Check the changed nets after the incremental global route
# Each must have lost its old wire, which no longer reaches its pins, and no
# guide may run far round: a net fails when its guides reach more than
# eco_detour_allowance um beyond the box of its pins. The round's report
# lists every changed net with the length of its guides and that reach.
proc check_changed_nets {names name} {
  set file [open $::build/${name}_guides.rpt w]
  puts $file "net guides_um reach_um"
  set kept {}
  set detours {}
  foreach net_name $names {
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} { error "flow: no net $net_name after the change" }
    if {[$net getWire] ne "NULL"} { lappend kept $net_name }
    set xs {}
    set ys {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
    set length 0
    set reach 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      incr length [expr {max([$box dx], [$box dy])}]
      if {[llength $xs] == 0} continue
      set reach [expr {max($reach, [tcl::mathfunc::min {*}$xs] - [$box xMin], [$box xMax] - [tcl::mathfunc::max {*}$xs],
        [tcl::mathfunc::min {*}$ys] - [$box yMin], [$box yMax] - [tcl::mathfunc::max {*}$ys])}]
    }
    set reach [expr {$reach / 1000.0}]
    puts $file [format "%s %.1f %.1f" $net_name [expr {$length / 1000.0}] $reach]
    if {$reach > $::eco_detour_allowance} { lappend detours $net_name }
  }
  close $file
  if {[llength $kept] > 0} {
    error "flow: the global router left the old wires of [llength $kept] changed nets, such as [lindex $kept 0]"
  }
  if {[llength $detours] > 0} {
    error "flow: [llength $detours] changed nets are routed round, such as [lindex $detours 0], see $::build/${name}_guides.rpt"
  }
  log_step "[llength $names] changed nets routed within $::eco_detour_allowance um of their pins"
}

for {set round 1} {$round <= $eco_rounds} {incr round} {

  # Read the extraction of the routed database or of the last round
  if {$round == 1} {
    read_spef $build/routed.spef
  } else {
    save_stage eco_round
    exec env FLOW_CORNER=_eco_round openroad -no_init -exit flow/stages/extract.tcl >@ stdout 2>@ stderr
    read_spef $build/eco_round.spef
  }
  report_extracted eco_round$round
  set before [net_signatures]
  set cells_before [llength [$block getInsts]]

  # Repair on the extracted parasitics
  # The new and changed nets are made after the incremental global route
  # starts, so that it routes them.
  global_route -start_incremental
  if {[info exists eco_upsize_slew_drivers] && $eco_upsize_slew_drivers} {
    upsize_slew_drivers eco_round$round
  }
  repair_design_rules $eco_slew_margin

  # Put repeaters on nets longer than the level's limit
  # repair_design estimates the nets that it makes itself without their
  # wire, and in the partition it split a test-mode net with antenna diodes
  # for fanout behind a sg13g2_buf_1 that drove 1.3 mm (1.8 ns at sign-off).
  if {[info exists eco_max_wire_length]} {
    set held {}
    foreach port [get_ports -filter "direction == input"] {
      set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
      if {$value in {0 1}} {
        lappend held $port $value
        unset_case_analysis $port
      }
    }
    repair_design -max_wire_length $eco_max_wire_length -slew_margin $eco_slew_margin
    foreach {port value} $held { set_case_analysis $value $port }
  }
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
  repair_timing -hold -hold_margin $eco_hold_margin
  detailed_placement
  check_placement -verbose

  # Route the changed nets again
  # The incremental global router counted every routed wire as a blockage
  # when it started, and it gives a wire's tracks back when it takes the wire
  # off a net that it reroutes. A wire taken off before that stays a
  # blockage: route-14's top took the wires off its 1,717 changed nets here,
  # the router found their own old wires in the way at the west ports, and
  # its overflow passes rerouted the clock roots without their rule and sent
  # 145 nets more than 100 um round. A level may keep that order until its
  # next clean run (eco_wires_off_first).
  set after [net_signatures]
  set touched {}
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} { lappend touched $name }
  }
  if {[info exists eco_wires_off_first] && $eco_wires_off_first} {
    foreach name $touched {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
  }
  log_step "[expr {[llength [$block getInsts]] - $cells_before}] cells added, [llength $touched] nets to route again"
  global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt
  check_changed_nets $touched eco_round$round

  # Route the changed nets and repair their antennas
  route_with_antennas eco
}

# Stop on violations that the last routing left
# A change that leaves markers is kept for inspection under another name.
set file [open $build/eco_drc.rpt]
set markers [llength [regexp -all -inline -line {^\s*violation type:} [read $file]]]
close $file
if {$markers > 0} {
  write_db $build/eco_unclean.odb
  error "flow: the change's routing left $markers violations, see $build/eco_drc.rpt"
}

check_placement -verbose
save_stage eco
