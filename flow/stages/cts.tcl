# Clock tree synthesis
source flow/lib/flow.tcl
set block_views final
source flow/lib/place.tcl
source flow/$::env(FLOW_LEVEL)/clock.tcl
open_stage placed
set block [ord::get_db_block]

# Timer pin of an instance
# Pins are found from the timer's own cells, because the names that the tree
# builder gives to branches behind hierarchical nets hold a backslash.
proc timer_pin {inst terminal} {
  global timer_cells
  if {![info exists timer_cells([$inst getName])]} {
    foreach cell [get_cells *] { set timer_cells([[sta::sta_to_db_inst $cell] getName]) $cell }
  }
  foreach pin [get_pins -of_objects $timer_cells([$inst getName])] {
    if {[get_property $pin lib_pin_name] eq $terminal} { return $pin }
  }
  error "flow: [$inst getName] has no pin $terminal"
}

# Latest rising clock arrival at a pin of an instance, in seconds
proc clock_arrival {inst terminal} {
  set vertex [lindex [[timer_pin $inst $terminal] vertices] 0]
  return [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]
}

# Put a clock buffer between a net and some of its loads, at a point in microns
# The new net takes a name of its own, because a netlist cannot give a wire
# and a cell the same name.
proc add_clock_buffer {name master net loads x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  foreach term $loads {
    $term disconnect
    $term connect $output
  }
  set dbu [$block getDbUnitsPerMicron]
  if {![place_near $buffer [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]} {
    error "flow: no free site for $name"
  }
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Clock pins of the registers, macros and partitions below a clock net
proc clock_sinks {net} {
  set found {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {$master in $::clock_gates} {
      set output [[$inst findITerm GCLK] getNet]
    } elseif {$master in $::clock_buffers} {
      set output [[$inst findITerm X] getNet]
    } else {
      lappend found $inst
      continue
    }
    if {$output ne "NULL"} { lappend found {*}[clock_sinks $output] }
  }
  return $found
}

# Move each root clock gate, and each inferred enable gate, to the middle of its registers, where the level asks for it
# A gate at the clock pin starts its gated tree at the edge of the die, so
# the gated tree's own trunk then spans the die after the gate. An enable
# gate that synthesis inferred is placed beside its enable register, and the
# kit's only gate strength then drives the wire to the first buffer of its
# tree at the middle of its registers.
set root_gates_moved [expr {[info exists root_gates_at_sinks] && $root_gates_at_sinks}]
set enable_gates_moved [expr {[info exists enable_gates_at_sinks] && $enable_gates_at_sinks}]
if {$root_gates_moved || $enable_gates_moved} {
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_gates} continue
    if {[string match *enable_gate_* [$inst getName]]} {
      if {!$enable_gates_moved || [[$inst findITerm GCLK] getNet] eq "NULL"} continue
      set kind "enable gate"
    } else {
      if {!$root_gates_moved || [llength [[[$inst findITerm CLK] getNet] getBTerms]] == 0} continue
      set kind "root clock gate"
    }
    set sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
    if {[llength $sinks] == 0} { error "flow: $kind [$inst getName] clocks nothing" }
    set x 0.0
    set y 0.0
    foreach sink $sinks {
      set box [$sink getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $sinks]}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $sinks]}]
    }
    if {![place_near $inst [expr {round($x)}] [expr {round($y)}]]} { error "flow: no free site for [$inst getName]" }
    log_step [format "%s %s moved to the middle of its %d registers at %.0f %.0f um" \
      $kind [$inst getName] [llength $sinks] [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
}

# Hold the root clock gates where they were placed
# The gate right behind the pin stays the root of the gated tree, so the
# legalizer must not move it away. Gates that synthesis inferred from
# register enables stay beside their registers.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_gates} continue
  if {[string match *enable_gate_* [$inst getName]]} continue
  if {[llength [[[$inst findITerm CLK] getNet] getBTerms]] == 0} continue
  $inst setPlacementStatus FIRM
  log_step "root clock gate [$inst getName] held in place"
}

# Buffer each root gate's output beside the gate
# The tree builder puts the first buffer of a gated tree at the middle of its
# sinks, so the gate alone would drive the wire across the core. The buffer
# goes in ahead of the tree, so that the tree builder balances its delay.
set dbu [$block getDbUnitsPerMicron]
set root_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_gates || [$inst getPlacementStatus] ne "FIRM"} continue
  set net [[$inst findITerm GCLK] getNet]
  set loads [lmap term [$net getITerms] { expr {[$term isOutputSignal] ? [continue] : $term} }]
  lassign [$inst getLocation] x y
  add_clock_buffer clock_root_buffer_$root_count $clock_tree_root $net $loads [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
  incr root_count
}

# Take the clock pins of SRAMs and partitions off the tree
# They are hung back on the tree below, at a point that clocks them ahead of
# their capture registers: an SRAM by the planned advance, and a partition by
# the mean latency of its own tree, so that its registers are clocked with
# the top's. Left on, the tree builder balances them with the registers.
set sram_clocks {}
set advances {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $macros} {
    set pattern {[AB]_CLK}
    set advance $sram_clock_advance
  } elseif {$master in $blocks} {
    set pattern clk
    set advance [block_latency $master]
  } else {
    continue
  }
  foreach term [$inst getITerms] {
    if {![string match $pattern [[$term getMTerm] getName]] || [$term getNet] eq "NULL"} continue
    dict lappend sram_clocks $inst [list $term [$term getNet]]
    dict set advances $inst $advance
    $term disconnect
  }
}
log_step "[dict size $sram_clocks] SRAMs and partitions taken off the tree"

# Build the tree
clock_tree_synthesis -root_buf $clock_tree_root -buf_list $clock_tree_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_tree_cluster_size \
  -distance_between_buffers $clock_tree_buffer_distance \
  -repair_clock_nets {*}$clock_tree_options
set_propagated_clock [all_clocks]

# Split tree nets beyond the fanout limit into groups of nearby loads
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [driver_of $net]
  if {$driver eq "" || [[$driver getMaster] getName] ni [concat $clock_buffers $clock_gates]} continue
  set loads [lmap term [$net getITerms] { expr {[$term isOutputSignal] ? [continue] : $term} }]
  if {[llength $loads] <= $clock_tree_cluster_size} continue
  set loads [lsort -integer -index 0 [lmap term $loads { list [lindex [[$term getInst] getLocation] 0] $term }]]
  set groups [expr {int(ceil([llength $loads] / double($clock_tree_cluster_size)))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lmap entry [lrange $loads $first [expr {$first + $size - 1}]] { lindex $entry 1 }]
    set x 0.0
    set y 0.0
    foreach term $group {
      lassign [[$term getInst] getLocation] load_x load_y
      set x [expr {$x + double($load_x) / $dbu / [llength $group]}]
      set y [expr {$y + double($load_y) / $dbu / [llength $group]}]
    }
    add_clock_buffer clock_split_buffer_$split sg13g2_buf_8 $net $group $x $y
    incr split
  }
  log_step "clock net [$net getName] split into $groups groups of [llength $loads] loads"
}

# Buffer the loads that lie far from their tree buffer, where the level asks for it
# The tree's upper levels can leave a few free registers on a branch far from
# its buffer, and the wire alone then breaks the clock slew limit at their
# pins. Each group of far registers gets a buffer at its middle, and the wire
# back to the driver gets another buffer every reach. Tree buffers on the net
# are left alone, so that the trunk keeps its balance.
if {[info exists clock_leaf_reach]} {
  set reach [expr {$clock_leaf_reach * $dbu}]
  set far_count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [string match clock_far_* [$net getName]]} continue
    set driver [driver_of $net]
    if {$driver eq "" || [[$driver getMaster] getName] ni [concat $clock_buffers $clock_gates]} continue
    lassign [$driver getLocation] driver_x driver_y
    set far {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] || [[[$term getInst] getMaster] getName] in [concat $clock_buffers $clock_gates]} continue
      lassign [[$term getInst] getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} { lappend far [list $x $y $term] }
    }
    while {[llength $far] > 0} {
      lassign [lindex $far 0] seed_x seed_y
      set group {}
      set rest {}
      foreach entry $far {
        lassign $entry x y term
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach / 2 && [llength $group] < $clock_tree_cluster_size} {
          lappend group $entry
        } else {
          lappend rest $entry
        }
      }
      set far $rest
      set x [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 0 }]] / double([llength $group])}]
      set y [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 1 }]] / double([llength $group])}]
      set buffer [add_clock_buffer clock_far_$far_count sg13g2_buf_8 $net [lmap entry $group { lindex $entry 2 }] \
        [expr {$x / $dbu}] [expr {$y / $dbu}]]
      incr far_count
      while {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
        set span [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        set x [expr {$x + ($driver_x - $x) * $reach / $span}]
        set y [expr {$y + ($driver_y - $y) * $reach / $span}]
        set buffer [add_clock_buffer clock_far_$far_count sg13g2_buf_8 $net [list [$buffer findITerm A]] \
          [expr {$x / $dbu}] [expr {$y / $dbu}]]
        incr far_count
      }
    }
  }
  log_step "$far_count buffers added on long tree nets"
}
estimate_parasitics -placement

# Clock the port registers of each clock within a window of their mean, where the level asks for it
# The tree builder balances every branch to the deepest, but the registers
# behind the port paths sit on branches of different depth: behind gates of
# their own, or on the free tree's delay chains. The ports are budgeted from
# the mean clock arrival, so a port register clocked far from it takes the
# difference out of its port budget. Each group of port registers on one
# tree net that is clocked too late is hung on an earlier net of its own
# branch (down to its clock gate) through a new buffer; a group clocked too
# early gets buffers in front of it.
proc port_registers {clock} {
  set inputs [get_ports -quiet -filter "direction == input" $::port_register_inputs]
  set outputs [get_ports -quiet -filter "direction == output" $::port_register_outputs]
  set found {}
  # Each search's paths are read before the next search, which frees them
  foreach search [list \
      [list endpoint -from $inputs -to [get_clocks $clock] -endpoint_path_count 1] \
      [list startpoint -from [get_clocks $clock] -to $outputs -endpoint_path_count 100 -unique_paths_to_endpoint]] {
    foreach path [find_timing_paths {*}[lrange $search 1 end] -path_delay max -group_path_count 100000] {
      foreach pin [list [get_property $path [lindex $search 0]]] {
        if {[sta::Pin_is_top_level_port $pin]} continue
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} continue
        set inst [sta::sta_to_db_inst $cell]
        if {[is_flop $inst] && [$inst findITerm CLK] ne "NULL"} { dict set found [$inst getName] $inst }
      }
    }
  }
  return [dict values $found]
}
proc clock_domain_nets {net} {
  # Climb through clock buffers to the net that a clock gate or the pin drives
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "" || [[$driver getMaster] getName] ni $::clock_buffers} break
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL"} break
    set net $input
  }
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach term [[lindex $nets $i] getITerms] {
      if {[$term isOutputSignal] || [[[$term getInst] getMaster] getName] ni $::clock_buffers} continue
      set output [[[$term getInst] findITerm X] getNet]
      if {$output ne "NULL"} { lappend nets $output }
    }
  }
  return $nets
}
proc net_arrival {net} {
  set driver [driver_of $net]
  if {$driver eq ""} { return "" }
  # A buffer added in this round has no arrival until the timer runs again
  set kind [[$driver getMaster] getName]
  set terminal [expr {$kind in $::clock_buffers ? "X" : ($kind in $::clock_gates ? "GCLK" : "")}]
  if {$terminal eq ""} { return "" }
  set path [sta::vertex_worst_arrival_path_rf [lindex [[timer_pin $driver $terminal] vertices] 0] rise max]
  if {$path eq "NULL"} { return "" }
  return [$path arrival]
}
proc port_register_arrivals {clock} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set arrivals {}
  foreach inst [port_registers $clock] { dict set arrivals $inst [clock_arrival $inst CLK] }
  return $arrivals
}
if {[info exists port_register_window]} {
  set port_count 0
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set tree_delays {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
      lappend tree_delays [expr {[clock_arrival $inst X] - [clock_arrival $inst A]}]
    }
  }
  set buffer_delay [expr {[tcl::mathop::+ {*}$tree_delays] / [llength $tree_delays]}]
  foreach clock $port_register_clocks {
    for {set round 1} {$round <= 3} {incr round} {
      set arrivals [port_register_arrivals $clock]
      set values [dict values $arrivals]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set spread [expr {([tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]) * 1e9}]
      log_step [format "%s: %d port registers at %.3f ns on average, %.3f ns from first to last (round %d)" \
        $clock [llength $values] [expr {$mean * 1e9}] $spread $round]
      if {$round == 3} break
      # Group the registers by their tree net
      set groups {}
      dict for {inst arrival} $arrivals { dict lappend groups [[$inst findITerm CLK] getNet] $inst }
      set moved 0
      dict for {net insts} $groups {
        set offset [expr {[tcl::mathop::+ {*}[lmap inst $insts { dict get $arrivals $inst }]] / [llength $insts] - $mean}]
        if {abs($offset) <= $port_register_window * 1e-9} continue
        set x [expr {[tcl::mathop::+ {*}[lmap inst $insts { lindex [$inst getLocation] 0 }]] / double([llength $insts]) / $dbu}]
        set y [expr {[tcl::mathop::+ {*}[lmap inst $insts { lindex [$inst getLocation] 1 }]] / double([llength $insts]) / $dbu}]
        set loads [lmap inst $insts { $inst findITerm CLK }]
        if {$offset > 0} {
          # Hang the group on the net of its branch that comes one buffer ahead of the mean
          set target [expr {$mean - $buffer_delay}]
          set best ""
          set best_cost 1e9
          foreach candidate [clock_domain_nets $net] {
            if {$candidate eq $net || [llength [$candidate getITerms]] >= $clock_tree_cluster_size} continue
            set arrival [net_arrival $candidate]
            if {$arrival eq ""} continue
            lassign [[driver_of $candidate] getLocation] driver_x driver_y
            set distance [expr {(abs($driver_x / double($dbu) - $x) + abs($driver_y / double($dbu) - $y))}]
            set cost [expr {abs($arrival - $target) * 1e9 + $distance / 2000.0}]
            if {$cost < $best_cost} { set best $candidate; set best_cost $cost }
          }
          if {$best eq "" || [net_arrival $best] >= [dict get $arrivals [lindex $insts 0]] - $buffer_delay} {
            log_step [format "%s: %d port registers on %s stay %.3f ns late, no earlier net on their branch" \
              $clock [llength $insts] [$net getName] [expr {$offset * 1e9}]]
            continue
          }
          add_clock_buffer clock_port_$port_count $sram_clock_buffer $best $loads $x $y
          log_step [format "%s: %d port registers on %s, %.3f ns late, hung on %s" \
            $clock [llength $insts] [$net getName] [expr {$offset * 1e9}] [$best getName]]
          incr port_count
        } else {
          # Put buffers in front of the group
          set count [expr {max(1, round(-$offset / $buffer_delay))}]
          for {set i 0} {$i < $count} {incr i} {
            set buffer [add_clock_buffer clock_port_$port_count $sram_clock_buffer $net $loads $x $y]
            set net [[$buffer findITerm X] getNet]
            incr port_count
          }
          log_step [format "%s: %d port registers on %s, %.3f ns early, behind %d buffers" \
            $clock [llength $insts] [[[lindex $loads 0] getNet] getName] [expr {-$offset * 1e9}] $count]
        }
        incr moved
      }
      if {$moved == 0} break
    }
  }
}

# Hang each SRAM and partition on the tree net whose arrival, plus one buffer, is its advance ahead of its capture registers
# Only the branch of the SRAM's own clock, down to the next clock gate, is
# searched, because a gate further down stops the clock when its registers
# are idle. The buffer's delay is taken from the tree's own buffers, and a
# net is used only if it keeps the fanout limit with the added buffer.
sta::worst_slack_cmd max
set tree_delays {}
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    lappend tree_delays [expr {[clock_arrival $inst X] - [clock_arrival $inst A]}]
  }
}
if {[llength $tree_delays] == 0} { error "flow: the tree has no buffers named clkbuf*" }
set buffer_delay [expr {[tcl::mathop::+ {*}$tree_delays] / [llength $tree_delays]}]
log_step [format "%d tree buffers, %.3f ns each on average" [llength $tree_delays] [expr {$buffer_delay * 1e9}]]
dict for {inst pins} $sram_clocks {
  set branch [list [lindex [lindex $pins 0] 1]]
  for {set i 0} {$i < [llength $branch]} {incr i} {
    foreach term [[lindex $branch $i] getITerms] {
      if {[$term isOutputSignal] || [[[$term getInst] getMaster] getName] ni $clock_buffers} continue
      set output [[[$term getInst] findITerm X] getNet]
      if {$output ne "NULL"} { lappend branch $output }
    }
  }
  set flops {}
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend flops {*}[capture_flops [$term getNet]] }
  }
  set flops [lsort -unique $flops]
  set capture [expr {[tcl::mathop::+ {*}[lmap flop $flops { clock_arrival $flop CLK }]] / [llength $flops]}]
  set target [expr {$capture - [dict get $advances $inst] * 1e-9 - $buffer_delay}]
  set pin_box [[lindex [lindex $pins 0] 0] getBBox]
  set best ""
  set best_cost 1e9
  foreach net $branch {
    if {[llength [$net getITerms]] >= 8} continue
    set driver [driver_of $net]
    if {$driver eq "" || [string match sram_clock_* [$driver getName]]} continue
    set kind [[$driver getMaster] getName]
    if {$kind in $clock_buffers} {
      set arrival [clock_arrival $driver X]
    } elseif {$kind in $clock_gates} {
      set arrival [clock_arrival $driver GCLK]
    } else {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {(abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])) / double([$block getDbUnitsPerMicron])}]
    set cost [expr {abs($arrival - $target) * 1e9 + $distance / 2000.0}]
    if {$cost < $best_cost} { set best $net; set best_cost $cost }
  }
  if {$best eq ""} { error "flow: no tree net found for [$inst getName]" }
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  add_clock_buffer "sram_clock_[string map {/ _ . _} [$inst getName]]" $sram_clock_buffer $best \
    [lmap pin $pins { lindex $pin 0 }] $x $y
  log_step [format "%s clocked from %s of %s, capture registers at %.3f ns" [$inst getName] [$best getName] [[driver_of $best] getName] [expr {$capture * 1e9}]]
}

# Delay each related clock whose registers are clocked ahead of the latest one's
# The tree builder balances each clock alone, so a small tree such as
# axi_clk's would reach its registers well before clk's, and the paths
# between them would lose the difference. A chain of clock buffers at the
# early clock's root makes it up, to within one buffer.
proc mean_register_latency {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path ne "NULL"} { lappend arrivals [$path arrival] }
  }
  if {[llength $arrivals] == 0} { error "flow: no registers on $clock" }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
proc current_latency {clock} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  return [mean_register_latency [get_clocks $clock]]
}
foreach clocks $balanced_clocks {
  set latencies [lmap clock $clocks { current_latency $clock }]
  set latest [tcl::mathfunc::max {*}$latencies]
  foreach clock $clocks latency $latencies {
    set port [$block findBTerm [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]]
    set box [[lindex [$port getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
    set count 0
    while {$latest - $latency > 0.05e-9} {
      set net [$port getNet]
      set loads [lmap term [$net getITerms] { expr {[$term isOutputSignal] ? [continue] : $term} }]
      add_clock_buffer "clock_balance_${clock}_$count" $clock_tree_root $net $loads $x $y
      incr count
      if {$count > 60} { error "flow: $clock still [expr {($latest - $latency) * 1e9}] ns early after $count buffers" }
      set latency [current_latency $clock]
    }
    log_step [format "%s registers at %.3f ns after %d buffers at its root" $clock [expr {$latency * 1e9}] $count]
  }
}

# Legalize the tree
detailed_placement
estimate_parasitics -placement

# Report the SRAM clock advance
sta::worst_slack_cmd max
dict for {inst pins} $sram_clocks {
  set flops {}
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend flops {*}[capture_flops [$term getNet]] }
  }
  set capture [expr {[tcl::mathop::+ {*}[lmap flop [lsort -unique $flops] { clock_arrival $flop CLK }]] / [llength [lsort -unique $flops]]}]
  foreach pin $pins {
    set terminal [[[lindex $pin 0] getMTerm] getName]
    log_step [format "%s/%s clocked %.3f ns ahead of its capture registers" [$inst getName] $terminal \
      [expr {($capture - [clock_arrival $inst $terminal]) * 1e9}]]
  }
}

# Time the ports from the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

report_stage cts
report_worst_slack -min -digits 3 >> $build/cts.rpt
log_step "cts worst hold slack [sta::format_time [sta::worst_slack_cmd min] 3] ns"
check_constraints
check_macros
save_stage cts
