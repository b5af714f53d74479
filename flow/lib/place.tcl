# Placement procedures

# Port buffer
set port_buffer sg13g2_buf_4

# Rows are cut around macros, so a free spot is a row piece and an x range.
proc rows_near {x y width} {
  set found {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax] || [$box dx] < $width} continue
    lappend found [list [expr {abs([$box yMin] - $y)}] $row]
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

# Set an instance on the first free sites of the row nearest to (x, y)
proc place_near {inst x y} {
  global occupied
  set width [[$inst getMaster] getWidth]
  foreach row [rows_near $x $y $width] {
    set box [$row getBBox]
    set site [$row getSpacing]
    set left [expr {min(max($x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
    set left [expr {[$box xMin] + $site * (($left - [$box xMin]) / $site)}]
    for {set try 0} {$try < 40} {incr try} {
      set start [expr {$left + ($try % 2 ? 1 : -1) * (($try + 1) / 2) * $site}]
      if {$start < [$box xMin] || $start + $width > [$box xMax]} continue
      set key [$row getName]
      set free 1
      foreach span [expr {[info exists occupied($key)] ? $occupied($key) : {}}] {
        if {$start < [lindex $span 1] && [lindex $span 0] < $start + $width} { set free 0; break }
      }
      if {!$free} continue
      lappend occupied($key) [list $start [expr {$start + $width}]]
      $inst setOrient [$row getOrient]
      $inst setLocation $start [$box yMin]
      $inst setPlacementStatus FIRM
      return 1
    }
  }
  return 0
}

proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && [$master getName] ni $::clock_gates}]
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [$term getInst] }
  }
  return ""
}

# Flops that capture a net directly or through up to two gates, such as a load enable mux
# A clock gate's output is a clock, so the search stops at clock gates.
proc capture_flops {net {depth 2}} {
  set flops {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    if {[is_flop $inst]} {
      lappend flops $inst
    } elseif {$depth > 0 && ![[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $::clock_gates} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend flops {*}[capture_flops [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return [lsort -unique $flops]
}

# The flop that drives a net, directly or through one buffer
proc launch_flop {net} {
  set driver [driver_of $net]
  if {$driver eq ""} { return "" }
  if {[is_flop $driver]} { return $driver }
  set inputs [lmap term [$driver getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
  if {[llength $inputs] == 1 && [[lindex $inputs 0] getNet] ne "NULL"} {
    set source [driver_of [[lindex $inputs 0] getNet]]
    if {$source ne "" && [is_flop $source]} { return $source }
  }
  return ""
}

# Flops that belong at one pin: those that capture it, or the one flop that drives it
# A driving flop may have one load besides the pin, which is its own hold path
# through a load enable. Its own scan input does not count.
proc boundary_flops {net direction} {
  if {$direction eq "output"} {
    set flops [capture_flops $net]
    return [expr {[llength $flops] <= 2 ? $flops : {}}]
  }
  set flop [launch_flop $net]
  if {$flop eq ""} { return {} }
  set loads 0
  foreach term [$flop getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
    foreach load [[$term getNet] getITerms] {
      if {[$load getInst] ne $flop} { incr loads }
    }
  }
  return [expr {$loads <= 2 ? [list $flop] : {}}]
}

# Put the boundary flops of macros, partitions and ports in the row at their pins
# SRAM read data flops have the least time left in the cycle, and the flops at
# the partitions' pins pull the update queues and the drain merge to them.
proc place_boundary_flops {} {
  set block [ord::get_db_block]
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
      if {[$term getNet] eq "NULL" || [[$term getMTerm] getSigType] ne "SIGNAL"} continue
      lappend pins [$term getBBox] [$term getNet] [expr {[$term isOutputSignal] ? "output" : "input"}]
    }
  }
  foreach term [$block getBTerms] {
    if {[$term getNet] eq "NULL" || [$term getSigType] ne "SIGNAL"} continue
    lappend pins [$term getBBox] [$term getNet] [expr {[$term getIoType] eq "INPUT" ? "output" : "input"}]
  }
  set count 0
  foreach {box net direction} $pins {
    foreach flop [boundary_flops $net $direction] {
      if {[$flop getPlacementStatus] eq "FIRM"} continue
      if {[place_near $flop [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]} {
        incr count
      }
    }
  }
  log_step "$count boundary flops placed at their pins"
}

# Put each clock gate of the RTL that a clock port drives next to that port, with its enable flop
# The gates that synthesis inferred from register enables are left to the
# placer, which keeps them beside their registers.
proc place_root_gates {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::clock_gates} continue
    if {[string match *enable_gate_* [$inst getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    set ports [$clock getBTerms]
    if {[llength $ports] == 0} continue
    set pin [[lindex $ports 0] getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax])}]
    if {[place_near $inst $x $y]} { incr count }
    set enable [driver_of [[$inst findITerm GATE] getNet]]
    if {$enable ne "" && [is_flop $enable] && [$enable getPlacementStatus] ne "FIRM"} {
      place_near $enable $x $y
    }
  }
  log_step "$count root clock gates placed at their clock ports"
}

# Let the legalizer move the cells that were held for global placement
proc release_held_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# Strip runs of single-fanout buffers that timing repair strung on a path
# Such runs only add delay. The list is never empty when passed on, because
# remove_buffers without names removes every buffer in the design.
proc remove_buffer_runs {} {
  set runs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set input [lindex [lmap term [$inst getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }] 0]
    set driver [driver_of [$input getNet]]
    if {$driver ne "" && [string match rebuffer* [$driver getName]]} {
      lappend runs [$inst getName] [$driver getName]
    }
  }
  set runs [lsort -unique $runs]
  if {[llength $runs] > 0} {
    remove_buffers {*}$runs
  }
  log_step "[llength $runs] chained repair buffers removed"
}

# Repair design rules, buffering the inputs that case analysis holds as well
# repair_design leaves a constant net alone, so the scan enable would reach
# every scan flop unbuffered. The case is lifted for the repair and then set
# back as it was.
# The slew margin is in percent of each limit.
proc repair_design_rules {{slew_margin 0}} {
  set held {}
  foreach port [get_ports -filter "direction == input"] {
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} {
      lappend held $port $value
      unset_case_analysis $port
    }
  }
  repair_design -slew_margin $slew_margin
  foreach {port value} $held {
    set_case_analysis $value $port
  }
  log_step "design rules repaired, with [expr {[llength $held] / 2}] held inputs buffered"
}

# Drive each SRAM input from a buffer in the row at its pin
# A net that runs from logic far from the macro into its pin row reaches
# the pin through the crowded pin area with a slow edge, and a repair on
# the routed database sizes its driver only after the detour is made. A
# buffer at the pin leaves a short wire inside the pin row, and the long
# wire ends at a cell input, whose limit is higher. Constant inputs and
# clocks are left alone, as are pins whose driver already stands within
# the distance given, in microns.
proc buffer_macro_inputs {masters buffer distance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer]
  if {$master eq "NULL"} { error "flow: no cell $buffer" }
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || ![$term isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
      set driver [driver_of $net]
      if {$driver eq "" || [[$driver getMaster] getName] in [list [lindex $::tie_high 0] [lindex $::tie_low 0]]} continue
      set box [$term getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lassign [$driver getLocation] dx dy
      if {abs($dx - $x) + abs($dy - $y) <= $distance * $dbu} continue
      set name "macro_input_buffer_$count"
      set cell [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block ${name}_out]
      [$cell findITerm A] connect $net
      [$cell findITerm X] connect $output
      $term disconnect
      $term connect $output
      if {![place_near $cell $x $y]} { error "flow: no free site for $name" }
      $cell setPlacementStatus PLACED
      incr count
    }
  }
  log_step "$count macro inputs driven from buffers at their pins"
}
