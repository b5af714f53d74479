# Floorplan and scan target check

# Report each target as it is checked
set failures 0
proc pass {text} {
  puts "check_floorplan: PASS $text"
}
proc fail {text} {
  incr ::failures
  puts "check_floorplan: FAIL $text"
}
proc stop {text} {
  puts "check_floorplan: FAIL $text"
  puts "check_floorplan: stopped"
  exit 1
}
proc note {text} {
  puts "check_floorplan: $text"
}

# Read the level and its database
foreach name {FLOW_LEVEL CHECK_ODB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set level $::env(FLOW_LEVEL)
if {$level ni {regen_part regen_top}} {
  stop "unknown level $level"
}
set database_file $::env(CHECK_ODB)
if {![file isfile $database_file] || ![file readable $database_file]} {
  stop "cannot read the database $database_file"
}
note "loading $database_file for $level"
if {[catch {read_db $database_file} message]} {
  stop "cannot load $database_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$database_file holds no design"
}
if {[$block getName] ne $level} {
  stop "$database_file holds [$block getName], not $level"
}
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Read the flow's settings in an interpreter of their own
if {[info exists ::env(CHECK_SETTINGS)] && $::env(CHECK_SETTINGS) ne ""} {
  set settings_file $::env(CHECK_SETTINGS)
} else {
  set root [file dirname [file dirname [file normalize [info script]]]]
  set settings_file $root/flow/$level/setup.tcl
}
note "reading the flow settings $settings_file"
if {![file readable $settings_file]} {
  stop "cannot read the flow settings $settings_file"
}
set settings [interp create]
if {[catch {$settings eval [list source $settings_file]} message]} {
  stop "cannot read the flow settings $settings_file: $message"
}
proc setting {name} {
  if {![$::settings eval [list info exists $name]]} {
    stop "the flow settings have no $name"
  }
  return [$::settings eval [list set $name]]
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc routing_level {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    stop "the technology has no routing layer $name"
  }
  return [$layer getRoutingLevel]
}

# Sort the instances
set macros {}
set cells {}
set unplaced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
  }
}
note "[llength $cells] standard cells and [llength $macros] macros"
if {[llength $cells] == 0} {
  stop "$database_file has no standard cells"
}
if {$unplaced > 0} {
  fail "placement: $unplaced instances are not placed"
} else {
  pass "placement: every instance is placed"
}
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
note [format "die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height \
  [microns [$core dx]] [microns [$core dy]]]

# Check the starting utilization
# Physical-only cells are left out. Placement repair adds buffers and ties, so
# the placed figure may lie up to 10 points above the starting one.
note "checking utilization"
set cell_area 0.0
set macro_area 0.0
foreach inst [concat $cells $macros] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
      || [string match ENDCAP* [$master getType]]
      || [regexp {fill|decap|antenna|tap} [$master getName]]} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set summary [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100 * $utilization}] $cell_area $macro_area $core_area]
if {$level eq "regen_part"} {
  set target 0.52
  set growth 0.10
  set planned [setting utilization]
  if {abs($planned - $target) > 0.0005} {
    fail "utilization: the flow starts at [expr {100 * $planned}]%, not [expr {100 * $target}]%"
  } else {
    pass "utilization: the flow starts at [expr {100 * $planned}]%"
  }
  if {$utilization < $target - 0.01} {
    fail "utilization: $summary, below the [expr {100 * $target}]% start, so the core is too large"
  } elseif {$utilization > $target + $growth} {
    fail "utilization: $summary, over [expr {100 * ($target + $growth)}]%, so the core is too small for the netlist"
  } else {
    pass "utilization: $summary"
  }
} else {
  note "utilization: $summary (the target applies to the partition)"
}

# Check the partition's aspect ratio
# A partition is a 1.4:1 rectangle. Its outline is snapped to rows and sites,
# so 1% is allowed.
note "checking the partition aspect ratio"
set aspect 1.4
set aspect_tolerance 0.01
if {$level eq "regen_part"} {
  set planned [setting aspect_ratio]
  if {abs($planned - $aspect) > 1e-6} {
    fail "aspect: the flow plans $planned:1, not $aspect:1"
  } else {
    pass "aspect: the flow plans $planned:1"
  }
  set outlines [list regen_part [list [$die dx] [$die dy]]]
} else {
  set outlines {}
  foreach inst $macros {
    set master [$inst getMaster]
    if {[$master getName] eq "regen_part"} {
      lappend outlines [$inst getName] [list [$master getWidth] [$master getHeight]]
    }
  }
  if {[llength $outlines] == 0} {
    fail "aspect: no regen_part instance in $level"
  }
}
foreach {name size} $outlines {
  lassign $size width height
  set ratio [expr {double($width) / $height}]
  set text [format "%s is %.2f x %.2f um, %.4f:1" $name [microns $width] [microns $height] $ratio]
  if {abs($ratio / $aspect - 1.0) > $aspect_tolerance} {
    fail "aspect: $text, more than 1% from $aspect:1"
  } else {
    pass "aspect: $text"
  }
}

# Check the keep-outs around the macros
# No cell may sit within 4.8 um of a macro's ends or 1.0 um of its pin edges,
# which is where the floorplan cuts the rows.
note "checking keep-outs"
set keepout_x [expr {round(4.8 * $dbu)}]
set keepout_y [expr {round(1.0 * $dbu)}]
if {[llength $macros] == 0} {
  fail "keep-outs: $level has no macros"
}
foreach macro $macros {
  set box [$macro getBBox]
  set left [expr {[$box xMin] - $keepout_x}]
  set right [expr {[$box xMax] + $keepout_x}]
  set bottom [expr {[$box yMin] - $keepout_y}]
  set top [expr {[$box yMax] + $keepout_y}]
  set intruders {}
  foreach inst $cells {
    set cell_box [$inst getBBox]
    if {[$cell_box xMin] < $right && [$cell_box xMax] > $left
        && [$cell_box yMin] < $top && [$cell_box yMax] > $bottom} {
      lappend intruders [$inst getName]
    }
  }
  if {[llength $intruders] > 0} {
    fail "keep-outs: [llength $intruders] cells inside the keep-out of [$macro getName], such as [lindex $intruders 0]"
  } else {
    pass "keep-outs: [$macro getName] is clear"
  }
}

# Check macro orientations
note "checking macro orientations"
if {$level eq "regen_part"} {
  # Pair the chip buffer macros from the bottom up
  # In each pair the lower macro is MX and the upper one R0, so both pin rows
  # face the channel between them.
  set srams {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
      lappend srams [list [[$macro getBBox] yMin] $macro]
    }
  }
  if {[llength $srams] != 4} {
    fail "orientation: [llength $srams] chip buffer macros, not 4"
  } else {
    set srams [lmap entry [lsort -integer -index 0 $srams] { lindex $entry 1 }]
    foreach {lower upper} $srams {
      set problems {}
      if {[$lower getOrient] ne "MX"} {
        lappend problems "lower [$lower getName] is [$lower getOrient], not MX"
      }
      if {[$upper getOrient] ne "R0"} {
        lappend problems "upper [$upper getName] is [$upper getOrient], not R0"
      }
      set lower_box [$lower getBBox]
      set upper_box [$upper getBBox]
      if {[$lower_box xMin] >= [$upper_box xMax] || [$upper_box xMin] >= [$lower_box xMax]} {
        lappend problems "the two do not share a column"
      }
      set channel [microns [expr {[$upper_box yMin] - [$lower_box yMax]}]]
      if {$channel < 0} {
        lappend problems "they overlap"
      }
      set pair "[$lower getName] and [$upper getName]"
      if {[llength $problems] > 0} {
        fail "orientation: $pair: [join $problems {, }]"
      } else {
        pass [format "orientation: %s face a %.2f um channel" $pair $channel]
      }
    }
  }
} else {
  set partitions {}
  foreach {name orientation} {u_part0 R0 u_part1 MY u_part2 MX u_part3 R180} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "orientation: $level has no $name"
      continue
    }
    dict set partitions $name [$inst getBBox]
    if {[$inst getOrient] ne $orientation} {
      fail "orientation: $name is [$inst getOrient], not $orientation"
    } else {
      pass "orientation: $name is $orientation"
    }
  }

  # Check the channels between the partitions
  # u_part0 and u_part1 sit above the spine, u_part2 and u_part3 below it.
  note "checking channels between partitions"
  set channel_limit 40.0
  if {[dict size $partitions] == 4} {
    foreach {left right} {u_part0 u_part1 u_part2 u_part3} {
      set channel [microns [expr {[[dict get $partitions $right] xMin] - [[dict get $partitions $left] xMax]}]]
      set text [format "%s to %s is %.2f um" $left $right $channel]
      if {$channel < 0} {
        fail "channel: $text, so they overlap or are swapped"
      } elseif {$channel > $channel_limit} {
        fail "channel: $text, over $channel_limit um"
      } else {
        pass "channel: $text"
      }
    }
    set upper_bottom [expr {min([[dict get $partitions u_part0] yMin], [[dict get $partitions u_part1] yMin])}]
    set lower_top [expr {max([[dict get $partitions u_part2] yMax], [[dict get $partitions u_part3] yMax])}]
    set spine [microns [expr {$upper_bottom - $lower_top}]]
    if {$spine <= 0} {
      fail [format "channel: u_part0 and u_part1 are not above u_part2 and u_part3 (spine %.2f um)" $spine]
    } else {
      pass [format "channel: the spine between the pairs is %.2f um high" $spine]
    }
  } else {
    fail "channel: the four partitions are not all present"
  }
}

# Check the pin sides
# Pins within 1 um of a die edge count as on that edge.
note "checking pin sides"
set edge_tolerance [expr {round(1.0 * $dbu)}]
proc pin_sides {bterm} {
  global die edge_tolerance
  set sides {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {NONE UNPLACED}} continue
    foreach box [$bpin getBoxes] {
      if {[$box xMin] - [$die xMin] <= $edge_tolerance} { dict set sides west 1 }
      if {[$die xMax] - [$box xMax] <= $edge_tolerance} { dict set sides east 1 }
      if {[$box yMin] - [$die yMin] <= $edge_tolerance} { dict set sides south 1 }
      if {[$die yMax] - [$box yMax] <= $edge_tolerance} { dict set sides north 1 }
    }
  }
  return [dict keys $sides]
}
set misplaced {}
set checked 0
if {$level eq "regen_part"} {
  # Expect every port at the corner that faces the spine
  # That is the bottom edge, right half, in the partition's own orientation.
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr checked
    set sides [pin_sides $bterm]
    set boxes [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]
    set right_half [expr {[llength $boxes] > 0}]
    foreach box $boxes {
      if {[$box xMin] < $middle} { set right_half 0 }
    }
    if {$sides ne "south" || !$right_half} {
      lappend misplaced "[$bterm getName] ([expr {[llength $sides] ? [join $sides /] : {unplaced}}])"
    }
  }
  set expectation "on the bottom edge, right half"
} else {
  set west_ports {clk axi_clk rst_n axi_rst_n s_axi_* irq sym_* win_strobe scan_en test_mode scan_in* scan_out*}
  set east_ports {cnc_*}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr checked
    set name [$bterm getName]
    set side ""
    foreach pattern $west_ports {
      if {[string match $pattern $name]} { set side west }
    }
    foreach pattern $east_ports {
      if {[string match $pattern $name]} { set side east }
    }
    set sides [pin_sides $bterm]
    if {$side eq ""} {
      lappend misplaced "$name (no side is planned for it)"
    } elseif {$sides ne $side} {
      lappend misplaced "$name ([expr {[llength $sides] ? [join $sides /] : {unplaced}}], not $side)"
    }
  }
  set expectation "on their planned edge"
}
if {$checked == 0} {
  fail "pins: $level has no signal ports"
} elseif {[llength $misplaced] > 0} {
  fail "pins: [llength $misplaced] of $checked ports are not $expectation: [join [lrange $misplaced 0 9] {, }]"
} else {
  pass "pins: all $checked ports are $expectation"
}

# Check the routing layers
note "checking routing layers"
if {$level eq "regen_part"} {
  set top_layer Metal5
} else {
  set top_layer TopMetal1
}
set top_level [routing_level $top_layer]
set signal_layers [setting signal_layers]
if {[routing_level [lindex $signal_layers end]] > $top_level} {
  fail "layers: the flow routes signals on $signal_layers, above $top_layer"
} else {
  pass "layers: the flow routes signals on $signal_layers"
}
if {[$settings eval {info exists pin_layers}]} {
  set pin_layers [setting pin_layers]
  set high [lmap name $pin_layers { expr {[routing_level $name] > $top_level ? $name : [continue]} }]
  if {[llength $high] > 0} {
    fail "layers: the flow puts pins on $high, above $top_layer"
  } else {
    pass "layers: the flow puts pins on $pin_layers"
  }
}
set block_level [$block getMaxRoutingLayer]
set block_layer [lmap layer [$tech getLayers] {
  expr {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] == $block_level ? [$layer getName] : [continue]}
}]
if {$block_level > $top_level} {
  fail "layers: the database allows signal routing up to $block_layer, above $top_layer"
} elseif {$block_level > 0} {
  pass "layers: the database allows signal routing up to $block_layer"
}
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend high_pins "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
if {[llength $high_pins] > 0} {
  fail "layers: [llength $high_pins] port shapes above $top_layer, such as [lindex $high_pins 0]"
} else {
  pass "layers: every signal port shape is on $top_layer or below"
}

# Look through guides and wires, once the design is routed
set high_nets {}
set routed_nets 0
set wire_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
  $odb::dbWireDecoder_VWIRE]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set levels {}
  foreach guide [$net getGuides] {
    lappend levels [[$guide getLayer] getRoutingLevel]
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op in $wire_ops} {
        lappend levels [[$decoder getLayer] getRoutingLevel]
      } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
        lappend levels [[[$decoder getTechVia] getTopLayer] getRoutingLevel]
      }
    }
  }
  if {[llength $levels] > 0} {
    incr routed_nets
    if {[tcl::mathfunc::max {*}$levels] > $top_level} {
      lappend high_nets [$net getName]
    }
  }
}
if {$routed_nets == 0} {
  note "layers: no signal net is routed yet"
} elseif {[llength $high_nets] > 0} {
  fail "layers: [llength $high_nets] of $routed_nets routed nets go above $top_layer, such as [lindex $high_nets 0]"
} else {
  pass "layers: all $routed_nets routed nets stay on $top_layer or below"
}

# Trace the scan chains of one block
# A chain runs from scan_in[i] through scan flops (SCD in, Q out), lockup
# latches, buffers, inverters and delay cells, and, at the top, through a
# partition's own chain from its scan_in[j] to its scan_out[j], to scan_out[i].
proc is_scan_flop {master} {
  return [expr {[$master findMTerm SCD] ne "NULL"}]
}
proc is_flop {master} {
  return [regexp {^sg13g2_s?df} [$master getName]]
}
proc is_lockup {master} {
  return [regexp {^sg13g2_dl[lh]} [$master getName]]
}
proc is_repeater {master} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]
}
proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}
proc chain_sinks {nets} {
  set sinks {}
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend sinks [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $master] && $pin eq "SCD"} {
        lappend sinks [list flop $inst]
      } elseif {[is_lockup $master] && $pin eq "D"} {
        lappend sinks [list latch $inst]
      } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        lappend sinks [list block $inst $index]
      } elseif {[is_repeater $master]} {
        lappend nets {*}[output_nets $inst]
      }
    }
  }
  return $sinks
}
proc trace_chain {block index block_chains} {
  set flops 0
  set latches 0
  set members {}
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return [list error "scan_in\[$index\] is missing or unconnected" members $members]
  }
  set nets [list [$bterm getNet]]
  while {1} {
    set sinks [chain_sinks $nets]
    if {[llength $sinks] == 0} {
      return [list error "chain $index stops after $flops flops at [[lindex $nets 0] getName]" members $members]
    }
    if {[llength $sinks] > 1} {
      return [list error "chain $index branches after $flops flops at [[lindex $nets 0] getName]" members $members]
    }
    lassign [lindex $sinks 0] kind target part_index
    switch $kind {
      port {
        if {$target ne "scan_out\[$index\]"} {
          return [list error "chain $index ends at $target" members $members]
        }
        return [list flops $flops latches $latches members $members]
      }
      flop - latch {
        if {[dict exists $members [$target getName]]} {
          return [list error "chain $index loops at [$target getName]" members $members]
        }
        dict set members [$target getName] 1
        if {$kind eq "flop"} { incr flops } else { incr latches }
        set nets [output_nets $target]
      }
      block {
        if {![dict exists $block_chains $part_index]} {
          return [list error "chain $index enters [$target getName] scan_in\[$part_index\], whose chain is not known" members $members]
        }
        incr flops [dict get $block_chains $part_index]
        set iterm [$target findITerm "scan_out\[$part_index\]"]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
          return [list error "chain $index stops at [$target getName] scan_out\[$part_index\]" members $members]
        }
        set nets [list [$iterm getNet]]
      }
    }
  }
}

# Count the scan inputs that are stitched
# An input that is tied, or looped back from its own flop's output until the
# chains are stitched, does not count.
proc stitched_inputs {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {![is_scan_flop [$inst getMaster]]} continue
    set net [[$inst findITerm SCD] getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstDriverInst]
    set steps 0
    while {$driver ne "NULL" && $driver ne $inst && [is_repeater [$driver getMaster]] && [incr steps] < 100} {
      set input [lindex [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
      set driver [expr {$input eq "" || [$input getNet] eq "NULL" ? "NULL" : [[$input getNet] getFirstDriverInst]}]
    }
    if {$driver eq $inst} continue
    if {[$net getBTermCount] > 0 || ($driver ne "NULL" && ![regexp {tie} [[$driver getMaster] getName]])} {
      incr count
    }
  }
  return $count
}

proc scan_ports {block prefix} {
  return [llength [lmap bterm [$block getBTerms] {
    expr {[regexp "^$prefix\\\[\\d+\\\]$" [$bterm getName]] ? $bterm : [continue]}
  }]]
}

# Check the scan chains
note "checking scan chains"
if {$level eq "regen_part"} {
  set expected_chains 2
} else {
  set expected_chains 8
}
set block_chains {}
set block_stitched 0
if {$level eq "regen_top"} {
  # Read the partition's chains from its own database
  if {![info exists ::env(CHECK_BLOCK_ODB)] || $::env(CHECK_BLOCK_ODB) eq ""} {
    stop "CHECK_BLOCK_ODB is not set, so the partition's chains cannot be counted"
  }
  set block_file $::env(CHECK_BLOCK_ODB)
  if {![file isfile $block_file] || ![file readable $block_file]} {
    stop "cannot read the partition database $block_file"
  }
  note "loading $block_file for the partition's chains"
  set block_database [odb::dbDatabase_create]
  if {[catch {odb::read_db $block_database $block_file} message]} {
    stop "cannot load $block_file: $message"
  }
  set part_block [[$block_database getChip] getBlock]
  if {[$part_block getName] ne "regen_part"} {
    stop "$block_file holds [$part_block getName], not regen_part"
  }
  set block_stitched [stitched_inputs $part_block]
  if {$block_stitched > 0} {
    foreach index {0 1} {
      set result [trace_chain $part_block $index {}]
      if {[dict exists $result error]} {
        fail "scan: regen_part [dict get $result error]"
      } else {
        dict set block_chains $index [dict get $result flops]
        note "scan: regen_part chain $index has [dict get $result flops] flops"
      }
    }
  } else {
    note "scan: regen_part has no stitched chain yet"
  }
}
set inputs [scan_ports $block scan_in]
set outputs [scan_ports $block scan_out]
if {$inputs != $expected_chains || $outputs != $expected_chains} {
  fail "scan: $inputs scan inputs and $outputs scan outputs, not $expected_chains each"
}
set stitched [stitched_inputs $block]
if {$stitched == 0 && $block_stitched == 0} {
  note "scan: not stitched yet (no scan input comes from another flop or a scan port), so chain count and balance are not checked"
} else {
  set lengths {}
  set on_chains {}
  for {set index 0} {$index < $inputs} {incr index} {
    set result [trace_chain $block $index $block_chains]
    set on_chains [dict merge $on_chains [dict get $result members]]
    if {[dict exists $result error]} {
      fail "scan: [dict get $result error]"
      continue
    }
    lappend lengths [dict get $result flops]
    note "scan: chain $index has [dict get $result flops] flops and [dict get $result latches] lockup latches"
  }
  if {[llength $lengths] == $expected_chains} {
    pass "scan: $expected_chains chains traced"
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set allowed [expr {max(1, int(0.02 * $longest))}]
    if {$shortest == 0} {
      fail "scan: a chain holds no flop"
    } elseif {$longest - $shortest > $allowed} {
      fail "scan: chains hold $shortest to $longest flops, more than $allowed apart"
    } else {
      pass "scan: chains hold $shortest to $longest flops, within $allowed"
    }
  }

  # Check that every flop but a synchronizer's first stage is on a chain
  set left_out {}
  set first_stages {}
  foreach inst $cells {
    if {![is_flop [$inst getMaster]]} continue
    set first_stage [string match *sync_first* [$inst getName]]
    set chained [dict exists $on_chains [$inst getName]]
    if {$first_stage && $chained} {
      lappend first_stages [$inst getName]
    } elseif {!$first_stage && !$chained} {
      lappend left_out [$inst getName]
    }
  }
  if {[llength $first_stages] > 0} {
    fail "scan: synchronizer first stages on a chain: [join $first_stages {, }]"
  }
  if {[llength $left_out] > 0} {
    fail "scan: [llength $left_out] flops are on no chain, such as [lindex $left_out 0]"
  } else {
    pass "scan: every flop except the synchronizer first stages is on a chain"
  }
}

# Give the verdict
if {$failures > 0} {
  puts "check_floorplan: $level FAIL, $failures targets missed"
  exit 1
}
puts "check_floorplan: $level PASS"
exit 0
