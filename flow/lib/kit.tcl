# Kit and view paths

set kit_root $::env(PDK_ROOT)/ihp-sg13g2
set kit_corners {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
set macro_corners {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}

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

proc block_lef {block} {
  return $::env(FLOW_BLOCKS)/$block/$block.lef
}

proc block_liberty {block corner} {
  return $::env(FLOW_BLOCKS)/$block/${block}_$corner.lib
}
