# Fill, stream and final report
source flow/lib/flow.tcl
set ::clock_tree_built 1
open_stage routed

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

# Report timing on extracted parasitics at both corners
extract_parasitics -ext_model_file $kit_root/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set file $build/final.rpt
report_worst_slack -max -digits 3 > $file
report_tns -digits 3 >> $file
report_worst_slack -min -digits 3 >> $file
report_design_area >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $file
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 >> $file
log_step [format "final worst slack %s ns, total %s ns, worst hold slack %s ns" \
  [sta::format_time [sta::worst_slack_cmd max] 3] [sta::format_time [sta::total_negative_slack_cmd max] 3] \
  [sta::format_time [sta::worst_slack_cmd min] 3]]
