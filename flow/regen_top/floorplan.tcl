# Top floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}
proc rows_up {value} {
  return [expr {$::row_height * ceil($value / $::row_height - 1e-9)}]
}
proc sites_up {value} {
  return [expr {$::site_width * ceil($value / $::site_width - 1e-9)}]
}

# Measure the partitions, the spine macros and the top's own cells
set cell_area 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getName] in $blocks} {
    set part_width [microns [$master getWidth]]
    set part_height [microns [$master getHeight]]
  } elseif {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    dict lappend srams [$master getName] $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the spine for the top's own cells and macros
# The spine spans the die, and its height grows from the planned 560 um when
# the synthesized logic needs more room at the spine's utilization.
set core_width [expr {2 * $part_width + [sites_up $partition_gap]}]
set spine_height [rows_up [expr {max($spine_height, ($cell_area + $sram_area) / $spine_utilization / $core_width)}]]
set core_height [expr {2 * $part_height + $spine_height}]
log_step [format "cells %.0f um2, spine macros %.0f um2, spine %.2f um, core %.2f x %.2f um" \
  $cell_area $sram_area $spine_height $core_width $core_height]

# Leave a margin for the supply ring and the pins
# The margins are whole tracks and whole rows.
set margin_x 20.16
set margin_y 22.68
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source flow/kit/tracks.tcl
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set spine_bottom [expr {$core_bottom + $part_height}]
set spine_top [expr {$spine_bottom + $spine_height}]

# Place the partitions with their port corners at the centre
# u_part0 keeps its own orientation at the top left. The others are its
# mirror images, so that every port corner faces the spine and the centre.
set right_column [expr {$core_left + $part_width + [sites_up $partition_gap]}]
foreach {name x y orientation} [list \
    u_part0 $core_left $spine_top R0 \
    u_part1 $right_column $spine_top MY \
    u_part2 $core_left $core_bottom MX \
    u_part3 $right_column $core_bottom R180] {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# Set a facing pair of macros at each end of the spine
# The symbol buffers sit at the west end beside the control logic, and the
# context and path tables at the east end. Each pair stands against the
# spine's edges with its pin rows facing the channel between them, so the
# logic of a pair is placed on its pin side only. With the pair in the
# middle of the spine, logic placed beyond the macros was wired across them
# to their pins, and the routes over the path table never converged. A
# blockage keeps cells out of the gap between each macro and the
# partition beside it, which holds the macros' Metal5 straps.
set edge_gap [expr {2 * $row_height}]
proc place_pair {names x} {
  global spine_bottom spine_top edge_gap block dbu
  set height [microns [[[$block findInst [lindex $names 0]] getMaster] getHeight]]
  set width [microns [[[$block findInst [lindex $names 0]] getMaster] getWidth]]
  set lower [expr {$spine_bottom + $edge_gap}]
  set upper [expr {$spine_top - $edge_gap - [rows_up $height]}]
  place_macro -macro_name [lindex $names 0] -location [list $x $lower] -orientation MX -exact
  place_macro -macro_name [lindex $names 1] -location [list $x $upper] -orientation R0 -exact
  foreach {bottom top} [list $spine_bottom $lower [expr {$upper + [rows_up $height]}] $spine_top] {
    odb::dbBlockage_create $block [expr {round($x * $dbu)}] [expr {round($bottom * $dbu)}] \
      [expr {round(($x + $width) * $dbu)}] [expr {round($top * $dbu)}]
  }
}
set symbol_buffers [lsort [lmap inst [dict get $srams RM_IHPSG13_1P_512x64_c2_bm_bist] { $inst getName }]]
set tables [lsort [lmap inst [dict get $srams RM_IHPSG13_1P_256x64_c2_bm_bist] { $inst getName }]]
set table_width [microns [[[$block findInst [lindex $tables 0]] getMaster] getWidth]]
place_pair $symbol_buffers $core_left
place_pair $tables [expr {$site_width * floor(($core_right - $table_width) / $site_width)}]

# Remove rows under the partitions and macros
# The halo clears the channels between partitions, which carry wires only.
# Across the macros' edges it must cover the 1.8 um NWell space of NW.b1,
# the cells' 0.39 um NWell overhang and the macros' 0.225 um GDS overhang,
# because the DRC of route-7 found row cells' NWell 1.05 to 1.79 um from
# the SRAMs' edge wells and read them as separate nets. At 2.5 um the row
# above each macro goes.
cut_rows -halo_width_x [expr {[sites_up $partition_gap] / 2}] -halo_width_y 2.5

# Put control, symbols, strobe, clocks, resets and test pins on the west edge and the canceller on the east
# The pins face the channels between the macros of each pair, because the
# wires of pins in front of the 784 um wide macros overflowed the die margin
# on the way round them. The AXI port, clocks and resets take the upper half
# of the west channel, and the symbols, strobe and test pins the lower half.
proc pair_channel {names} {
  set boxes [lmap name $names { [[ord::get_db_block] findInst $name] getBBox }]
  return [list [microns [tcl::mathfunc::min {*}[lmap box $boxes { $box yMax }]]] \
    [microns [tcl::mathfunc::max {*}[lmap box $boxes { $box yMin }]]]]
}
proc pin_names {patterns} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend names $name; break }
    }
  }
  return $names
}
lassign [pair_channel $symbol_buffers] symbols_bottom symbols_top
lassign [pair_channel $tables] tables_bottom tables_top
set upper_west [pin_names {s_axi_* irq clk axi_clk rst_n axi_rst_n}]
set lower_west [pin_names {sym_* win_strobe scan_* test_mode}]
set east [pin_names {cnc_*}]
set placed [concat $upper_west $lower_west $east]
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND} && [$term getName] ni $placed} { error "flow: pin [$term getName] has no edge" }
}
set symbols_middle [expr {($symbols_bottom + $symbols_top) / 2}]
set_io_pin_constraint -pin_names $upper_west -region left:[expr {$symbols_middle + 5}]-[expr {$symbols_top - 10}]
set_io_pin_constraint -pin_names $lower_west -region left:[expr {$symbols_bottom + 10}]-[expr {$symbols_middle - 5}]
set_io_pin_constraint -pin_names $east -region right:[expr {$tables_bottom + 10}]-[expr {$tables_top - 10}]
place_pins -hor_layers [lindex $pin_layers 1] -ver_layers [lindex $pin_layers 0] -min_distance 2 -min_distance_in_tracks

# Spread the symbol and canceller pins evenly over their ranges
# The pin placer packs each group where its wires are shortest: it put the
# 35 cnc_ pins into 29 um of the east channel and the 67 sym_ pins into 62 um
# of the west one, and route-8's router markers were densest there (the 40 um
# bins at the cnc_ pins held 654, 437 and 293 markers after the second
# iteration). Each pin keeps the placer's order and its boundary register is
# held beside it, so spreading the pins spreads those registers and wires too.
proc spread_pins {names bottom top} {
  set block [ord::get_db_block]
  set pins {}
  foreach name $names {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    lappend pins [list [expr {([$box yMin] + [$box yMax]) / 2}] $name [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [microns [expr {[$box xMax] - [$box xMin]}]] [microns [expr {[$box yMax] - [$box yMin]}]]]
  }
  set pitch [expr {($top - $bottom) / [llength $pins]}]
  set y [expr {$bottom + $pitch / 2}]
  foreach pin [lsort -integer -index 0 $pins] {
    lassign $pin - name x width height
    set track [expr {$::track_origin + $::track_pitch * round(($y - $::track_origin) / $::track_pitch)}]
    place_pin -pin_name $name -layer [lindex $::pin_layers 1] -location [list $x $track] -pin_size [list $width $height]
    set y [expr {$y + $pitch}]
  }
  log_step [format "%d pins spread %.2f um apart" [llength $pins] $pitch]
}
lassign [[$block findTrackGrid [[[ord::get_db] getTech] findLayer [lindex $pin_layers 1]]] getGridPatternY 0] origin - step
set track_origin [microns $origin]
set track_pitch [microns $step]
spread_pins $lower_west [expr {$symbols_bottom + 10}] [expr {$symbols_middle - 5}]
spread_pins $east [expr {$tables_bottom + 10}] [expr {$tables_top - 10}]
