# Placement report
source flow/lib/flow.tcl
open_stage placed slow
estimate_parasitics -placement

# Report setup at the slow corner
set file $build/placed_timing.rpt
report_worst_slack -max -digits 3 > $file
report_tns -digits 3 >> $file
report_design_area >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
report_checks -path_delay max -group_path_count 100 -sort_by_slack -format end >> $file
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
  -format full_clock_expanded -digits 3 >> $file
set cells [llength [lsearch -all -inline -not [lmap inst [[ord::get_db_block] getInsts] { [[$inst getMaster] isBlock] }] 1]]
log_step "placed $cells cells, [string trim [sta::format_area [rsz::design_area] 0]] um2 of cells and macros"
log_step "placed worst slack [sta::format_time [sta::worst_slack_cmd max] 3] ns, total [sta::format_time [sta::total_negative_slack_cmd max] 3] ns"

# Draw the layout
write_def $build/placed.def
set lefs [list [kit_tech_lef] [kit_cell_lef]]
foreach macro $macros { lappend lefs [macro_lef $macro] }
# Give klayout whole paths, because it reads relative ones from the DEF's folder.
foreach block $blocks { lappend lefs [file normalize [block_lef $block]] }
set env(PICTURE_DEF) $build/placed.def
set env(PICTURE_LEFS) [join $lefs]
set env(PICTURE_PNG) $build/placed.png
exec klayout -b -r flow/stages/picture.py >@ stdout 2>@ stderr
file delete $build/placed.def
