# Kit and view paths

set kit_root $::env(PDK_ROOT)/ihp-sg13g2
set kit_corners {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
set macro_corners {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}
set rcx_rules $kit_root/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

proc kit_tech_lef {} {
  return $::kit_root/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
}

proc kit_cell_lef {} {
  return $::kit_root/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
}

proc kit_liberty {corner} {
  return $::kit_root/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $::kit_corners $corner].lib
}

proc macro_lef {macro} {
  return $::kit_root/libs.ref/sg13g2_sram/lef/$macro.lef
}

proc macro_liberty {macro corner} {
  return $::kit_root/libs.ref/sg13g2_sram/lib/${macro}_[dict get $::macro_corners $corner].lib
}

# A block's views
# The early views come from the placed block, so that the top can be placed
# before the block is routed. The final views come from the routed block and
# its extracted parasitics, and the top's clock tree and later stages read
# them. A stage names the set in block_views before it opens a database.
set block_views early

proc block_folder {block} {
  if {$::block_views eq "early"} { return $::env(FLOW_BLOCKS)/$block/early }
  if {$::block_views eq "final"} { return $::env(FLOW_BLOCKS)/$block }
  error "flow: unknown block views $::block_views"
}

# The physical view comes from the block's power grid and is the same in
# both sets.
proc block_lef {block} {
  return $::env(FLOW_BLOCKS)/$block/$block.lef
}

proc block_liberty {block corner} {
  return [block_folder $block]/${block}_$corner.lib
}

# Mean clock latency of a block's registers at the slow corner, in ns
proc block_latency {block} {
  set file [open [block_folder $block]/${block}_slow.latency]
  set latency [string trim [read $file]]
  close $file
  if {![string is double -strict $latency]} { error "flow: no latency in the views of $block" }
  return $latency
}
