# Fill, stream and final report
source flow/lib/flow.tcl
set block_views final
set ::clock_tree_built 1
open_stage sized

# Fill the rows
# Decap cells are left out, because they break Metal1 spacing beside some
# routed cells.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# Write the database, DEF and netlist ahead of extraction, which drops the router's patches
save_stage final
write_def $build/final.def
write_verilog $build/final.v

# Stream the layout and draw it
set lefs [list [kit_tech_lef] [kit_cell_lef]]
set gds [list $kit_root/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
foreach macro $macros {
  lappend lefs [macro_lef $macro]
  lappend gds $kit_root/libs.ref/sg13g2_sram/gds/$macro.gds
}
foreach block $blocks {
  lappend lefs [file normalize [block_lef $block]]
  lappend gds [file normalize $::env(FLOW_BLOCKS)/$block/final.gds]
}
set env(STREAM_DEF) $build/final.def
set env(STREAM_LEFS) [join $lefs]
set env(STREAM_GDS) [join $gds]
set env(STREAM_MAP) $kit_root/libs.tech/klayout/tech/sg13g2.map
set env(STREAM_LAYERS) $kit_root/libs.tech/klayout/tech/sg13g2.lyp
set env(STREAM_TOP) $design
set env(STREAM_OUT) $build/final.tmp.gds
set env(STREAM_PNG) $build/routed.png
exec klayout -b -r flow/stages/stream.py >@ stdout 2>@ stderr
file rename -force $build/final.tmp.gds $build/final.gds
log_step "saved final.gds"

# Extract the final layout
# The database is not saved after extraction, which rewrites its wires. The
# SPEF serves the partition's views and flat timing. Timing is read from the
# sign-off run, one corner a session, because this session holds two.
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/final.tmp.spef
file rename -force $build/final.tmp.spef $build/final.spef
log_step "wrote final.spef"
