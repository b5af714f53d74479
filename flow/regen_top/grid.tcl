# Top power grid

# Join the supply pins of cells, macros and partitions
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build Metal1 rails and TopMetal1 straps in the spine, under TopMetal2 straps across the die
# The TopMetal2 straps over the partitions and over the spine meet no common
# TopMetal1 strap, so a ring in the die margin joins them into one grid.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths {5.0 5.0} -spacings {2.0 2.0} -core_offsets {2.0 2.0}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 52.48 -offset 13.12
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 100.0 -offset 30.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Cross the spine macros' upright Metal4 supply pins with Metal5 straps
define_pdn_grid -name sram -macro -cells $macros -voltage_domains CORE -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Drop the TopMetal2 straps onto the partitions' TopMetal1 supply pins
define_pdn_grid -name partition -macro -cells $blocks -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

# Make supply pins where the TopMetal2 straps meet the west and east die edges
# The chip's core ring feeds the straps there, not along their length.
set block [ord::get_db_block]
set die [$block getDieArea]
set layer [[[ord::get_db] getTech] findLayer TopMetal2]
set pin_length [expr {10 * [$block getDbUnitsPerMicron]}]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set term [$block findBTerm $name]
  if {$term eq "NULL"} { set term [odb::dbBTerm_create $net $name] }
  $term setSigType [$net getSigType]
  $term setIoType INOUT
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer || [$box getDX] < [$box getDY]} continue
      foreach {left right} [list [$die xMin] [expr {[$die xMin] + $pin_length}] [expr {[$die xMax] - $pin_length}] [$die xMax]] {
        if {[$box xMin] > $left || [$box xMax] < $right} continue
        set pin [odb::dbBPin_create $term]
        $pin setPlacementStatus FIRM
        odb::dbBox_create $pin $layer $left [$box yMin] $right [$box yMax]
      }
    }
  }
}
