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
# the ECO's database as it is. Where the level asks for it, the stage also
# holds the macros' input pins to a slew below their own limit, and takes out
# a port buffer of the tree stage that leaves its register late.
source flow/lib/flow.tcl
source flow/lib/place.tcl

set level_file flow/$::env(FLOW_LEVEL)/sizing.tcl
if {![file exists $level_file]} {
  file copy -force $build/eco.odb $build/sized.tmp.odb
  file rename -force $build/sized.tmp.odb $build/sized.odb
  # The copy keeps the ECO database's time, which make would take as stale
  file mtime $build/sized.odb [clock seconds]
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

# Read the tree stage's procedures for clock arrivals and port registers
set stream [open flow/stages/cts.tcl]
set text [read $stream]
close $stream
foreach name {timer_pin clock_arrival port_registers} {
  if {![regexp "\nproc $name .*?\n\}\n" $text definition]} {
    error "flow: no procedure $name in flow/stages/cts.tcl"
  }
  eval $definition
}
source flow/$::env(FLOW_LEVEL)/clock.tcl

# The largest size of a driver's cell up to four times its own, or ""
proc larger_master {driver} {
  if {![regexp {^(sg13g2_\w+)_([0-9]+)$} [[$driver getMaster] getName] -> family size]} { return "" }
  set best ""
  foreach larger {2 4 8 16} {
    if {$larger <= $size || $larger > 4 * $size} continue
    set master [[ord::get_db] findMaster ${family}_$larger]
    if {$master ne "NULL" && "${family}_$larger" ni $::dont_use_cells} { set best $master }
  }
  return $best
}

# Size up the drivers of macro input pins slower than a limit
# The limit is a share of the pins' own, since sign-off times the slow
# corner with the rules' maximum RC and this stage reads the nominal
# extraction. As in the ECO's sizing, the inputs that the constraints hold
# constant are set free, since sign-off also judges those nets.
proc size_macro_input_drivers {limit} {
  set file $::build/sizing_macro_slews.rpt
  foreach port [get_ports -filter "direction == input"] {
    if {[sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1}} { unset_case_analysis $port }
  }
  set_max_transition $limit [current_design]
  report_check_types -max_slew -violators > $file
  read_constraints
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  set names {}
  foreach inst [$::block getInsts] { dict set names [string map {\\ {}} [$inst getName]] $inst }
  set drivers {}
  set pins 0
  foreach line $lines {
    if {![regexp {^(\S+)/([^/\s]+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> inst_name term_name]} continue
    if {![dict exists $names $inst_name]} { error "flow: no instance $inst_name in $file" }
    set inst [dict get $names $inst_name]
    if {![[$inst getMaster] isBlock]} continue
    incr pins
    set driver [driver_of [[$inst findITerm $term_name] getNet]]
    if {$driver ne ""} { dict set drivers [$driver getName] $driver }
  }
  set sized 0
  set left {}
  dict for {name driver} $drivers {
    set master [larger_master $driver]
    if {$master eq ""} {
      lappend left $name
      continue
    }
    log_step "macro input driver $name: [[$driver getMaster] getName] to [$master getName]"
    $driver swapMaster $master
    incr sized
  }
  log_step "$pins macro input pins over $limit ns: [llength [dict keys $drivers]] drivers, $sized sized up, [llength $left] with no larger size [lrange $left 0 4]"
}

# Take out the tree stage's port buffer in front of a late port register
# The tree stage clocks each clock's port registers near their mean at
# placement, with buffers named clock_port_* in front of early groups. After
# routing, a register that such a buffer drives alone and that is clocked
# more than the window after the mean is hung on the buffer's input net.
# A register late for another reason, or early, is only reported.
proc trim_port_registers {window} {
  foreach clock $::port_register_clocks {
    sta::worst_slack_cmd max
    set arrivals {}
    foreach inst [port_registers $clock] { dict set arrivals $inst [clock_arrival $inst CLK] }
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set trimmed 0
    set kept 0
    dict for {inst arrival} $arrivals {
      set offset [expr {($arrival - $mean) * 1e9}]
      if {abs($offset) <= $window} continue
      set net [[$inst findITerm CLK] getNet]
      set buffer [driver_of $net]
      set loads {}
      foreach term [$net getITerms] {
        if {![$term isOutputSignal]} { lappend loads $term }
      }
      if {$offset > 0 && $buffer ne "" && [string match clock_port_* [$buffer getName]] && [llength $loads] == 1} {
        set input [[$buffer findITerm A] getNet]
        log_step [format "%s: port register %s %.3f ns late on %s: %s taken out" $clock [$inst getName] $offset [$net getName] [$buffer getName]]
        [lindex $loads 0] disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        [lindex $loads 0] connect $input
        incr trimmed
      } else {
        log_step [format "%s: port register %s stays %.3f ns from the mean, on %s" $clock [$inst getName] $offset [$net getName]]
        incr kept
      }
    }
    log_step [format "%s: %d port registers at %.3f ns on average, %d port buffers taken out, %d registers left outside %.2f ns" \
      $clock [llength $values] [expr {$mean * 1e9}] $trimmed $kept $window]
  }
}

# Repair timing as the sign-off reads it
# The stage's slew figures come from the nominal extraction, but the sign-off
# times the slow corner with the rules' capacitance times 1.12 and the fast
# corner with it times 0.88 (it writes *C_UNIT 1.12 PF and 0.88 PF into
# copies of one nominal extraction), and the own flat-timing check times
# every corner on the nominal extraction. The release run's top read
# +0.250 ns before this stage on the nominal extraction and -0.0006 ns at
# sign-off, on a path that the nominal extraction put at +0.45 ns, and the
# stage's sizing of a SRAM input driver left a hold miss of 0.032 ns at the
# slow corner in flat timing. Hold is therefore repaired on the nominal
# extraction first; then the extraction is read again with the sign-off's
# scaling at each corner, and setup and hold are repaired on that.
proc corner_spef {name corner factor} {
  set stream [open $::build/eco.spef]
  set text [read $stream]
  close $stream
  set header [string range $text 0 2000]
  if {[regexp -all -line {^\*C_UNIT 1 PF$} $header] != 1} { error "flow: no '*C_UNIT 1 PF' line in the head of eco.spef" }
  regsub -line {^\*C_UNIT 1 PF$} $header "*C_UNIT $factor PF" header
  set file $::build/${name}_$corner.spef
  set stream [open $file.tmp w]
  puts -nonewline $stream $header[string range $text 2001 end]
  close $stream
  file rename -force $file.tmp $file
  return $file
}
# Size up the drivers of nets that miss a slew limit at the corners
# The ECO's sizing takes a driver at most to four times its own size, and
# route-17's top kept a sg13g2_buf_4 that drove 2.4 mm of wire (0.48 pF) to
# loads across the die at 1.35 ns against 1.0 ns at sign-off. The driver of
# each net that still misses a limit of the constraints or the Liberty with
# the corners' extraction loaded takes the largest size of its cell, and
# the check is repeated, since a larger driver loads the net before it.
proc upsize_corner_slew_drivers {name} {
  set names {}
  foreach inst [$::block getInsts] { dict set names [string map {\\ {}} [$inst getName]] $inst }
  set sized {}
  for {set pass 1} {$pass <= 4} {incr pass} {
    set file $::build/${name}_corner_slews_$pass.rpt
    report_check_types -max_slew -violators > $file
    set stream [open $file]
    set lines [split [read $stream] \n]
    close $stream
    set drivers {}
    foreach line $lines {
      if {![regexp {^(\S+)/([^/\s]+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> inst_name term_name]} continue
      if {![dict exists $names $inst_name]} { error "flow: no instance $inst_name in $file" }
      set driver [driver_of [[[dict get $names $inst_name] findITerm $term_name] getNet]]
      if {$driver eq "" || $driver in $drivers} continue
      lappend drivers $driver
    }
    set grown 0
    foreach driver $drivers {
      if {![regexp {^(sg13g2_\w+)_([0-9]+)$} [[$driver getMaster] getName] -> family size]} continue
      foreach larger {16 8 4 2} {
        set master [[ord::get_db] findMaster ${family}_$larger]
        if {$larger > $size && $master ne "NULL" && "${family}_$larger" ni $::dont_use_cells} break
        set master NULL
      }
      if {$master eq "NULL"} continue
      log_step "[$driver getName]: [[$driver getMaster] getName] to [$master getName] for its slew at the corners"
      $driver swapMaster $master
      lappend sized [$driver getName]
      incr grown
    }
    if {$grown == 0} break
  }
  log_step "[llength [lsort -unique $sized]] drivers sized up for slew at the corners"
}

proc repair_sign_off_timing {name setup_margin hold_margin} {
  repair_timing -hold -hold_margin $hold_margin
  report_extracted ${name}_nominal
  foreach {corner factor} $::sizing_corner_factors {
    read_spef -corner $corner [corner_spef $name $corner $factor]
  }
  upsize_corner_slew_drivers $name
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
  repair_timing -hold -hold_margin $hold_margin
  report_extracted ${name}_corners
}

read_spef $build/eco.spef
report_extracted sizing_before
set before [net_signatures]
set cells_before [llength [$block getInsts]]
global_route -start_incremental
upsize_slew_drivers sizing
if {[info exists sizing_macro_slew_limit]} { size_macro_input_drivers $sizing_macro_slew_limit }
if {[info exists sizing_port_window]} { trim_port_registers $sizing_port_window }
if {[info exists sizing_setup_margin]} { repair_sign_off_timing sizing $sizing_setup_margin $sizing_hold_margin }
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
