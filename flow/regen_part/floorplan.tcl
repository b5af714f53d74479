# Partition floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

# Size the core from the netlist
set cell_area 0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend srams $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {$row_height * round(sqrt($core_area / $aspect_ratio) / $row_height)}]
set core_width [expr {$site_width * round($aspect_ratio * $core_height / $site_width)}]
log_step [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" $cell_area $macro_area $core_width $core_height]

# Place the core inside a margin for pins and the supply straps
# The margins are whole rows and whole tracks, so that the rows and the
# tracks keep the cells' grid.
set margin_x 10.08
set margin_y 11.34
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source flow/kit/tracks.tcl
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Stack one facing pair of macros for each buffer half against the far edge
# The lower macro is mirrored so that both pin rows face the channel. Half 0
# sits at the bottom, nearer the ports, and half 1 at the top. Positions are
# whole rows from the core edge.
proc rows_up {value} {
  return [expr {$::row_height * ceil($value / $::row_height - 1e-9)}]
}
proc rows_down {value} {
  return [expr {$::row_height * floor($value / $::row_height + 1e-9)}]
}
set sram_height [expr {[[[lindex $srams 0] getMaster] getHeight] / double($dbu)}]
set free_height [expr {$core_height - 4 * [rows_up $sram_height]}]
if {$free_height < 2 * $channel_height} {
  set channel_height [rows_down [expr {$free_height / 2}]]
  log_step [format "channel cut to %.2f um to fit the core height" $channel_height]
}
set lower(0) $core_bottom
set upper(0) [expr {$core_bottom + [rows_up $sram_height] + $channel_height}]
set upper(1) [expr {$core_bottom + [rows_down [expr {$core_height - $sram_height}]]}]
set lower(1) [expr {$upper(1) - $channel_height - [rows_up $sram_height]}]
foreach half {0 1} {
  set pair [lsort -dictionary [lmap inst $srams {
    expr {[string match u_half$half/* [$inst getName]] ? [$inst getName] : [continue]}
  }]]
  if {[llength $pair] != 2} { error "flow: expected two macros in u_half$half, found [llength $pair]" }
  place_macro -macro_name [lindex $pair 0] -location [list $core_left $lower($half)] -orientation MX -exact
  place_macro -macro_name [lindex $pair 1] -location [list $core_left $upper($half)] -orientation R0 -exact
}

# Remove rows under the macros, with a gap at their edges
cut_rows -halo_width_x 4.8 -halo_width_y 1.0

# Keep cells off the macro ends that face the logic region
set macro_right [expr {$core_left + [[[lindex $srams 0] getMaster] getWidth] / double($dbu)}]
foreach inst $srams {
  set box [$inst getBBox]
  create_blockage -region [list $macro_right [expr {[$box yMin] / double($dbu)}] \
    [expr {$macro_right + 4.8}] [expr {[$box yMax] / double($dbu)}]]
}

# Put every port at the corner that faces the spine
# The corner is the bottom right one in this orientation. The clock takes the
# place nearest the corner, because the top branches its tree there.
set ports [lmap term [$block getBTerms] { $term getName }]
set span [expr {max(240.0, 2.0 * [llength $ports])}]
set die_right [expr {$core_right + $margin_x}]
place_pin -pin_name clk -layer [lindex $pin_layers 0] -location [list [expr {$die_right - 12.0}] 0] -pin_size {0.3 1.0} \
  -force_to_die_boundary
set_io_pin_constraint -pin_names [lsearch -all -inline -not $ports clk] \
  -region bottom:[expr {$die_right - $span}]-[expr {$die_right - 20.0}]
place_pins -hor_layers [lindex $pin_layers 1] -ver_layers [lindex $pin_layers 0] -min_distance 2 -min_distance_in_tracks
