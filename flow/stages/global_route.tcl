# Global routing
source flow/lib/flow.tcl
source flow/lib/place.tcl
source flow/$::env(FLOW_LEVEL)/clock.tcl
set ::clock_tree_built 1
open_stage cts

# Slack and hold of the routed estimate
proc report_routed {name} {
  set file $::build/$name.rpt
  report_worst_slack -max -digits 3 > $file
  report_tns -digits 3 >> $file
  report_worst_slack -min -digits 3 >> $file
  report_design_area >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_checks -path_delay max -group_path_count 40 -sort_by_slack -format end >> $file
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $file
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 >> $file
  log_step [format "%s worst slack %s ns, total %s ns, worst hold slack %s ns" $name \
    [sta::format_time [sta::worst_slack_cmd max] 3] [sta::format_time [sta::total_negative_slack_cmd max] 3] \
    [sta::format_time [sta::worst_slack_cmd min] 3]]
}

# Leave spare tracks on the lower layers
# Metal2 and Metal3 carry the cells' pin access. Metal4 and Metal5 get no
# reduction, because the mouths of the SRAM channels overflowed on them at
# 0.15, where the macros leave few tracks free.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.0

# Route
global_route -congestion_iterations 50 -congestion_report_file $build/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_routed grt_first

# Repair design rules, setup and hold on the routed estimate
repair_design_rules
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/grt_congestion_repaired.rpt

# Repair antennas with diodes
repair_antennas [lindex $antenna_cell 0] -iterations 5 -ratio_margin 10
check_placement -verbose
check_antennas -report_file $build/grt_antennas.rpt

estimate_parasitics -global_routing
report_routed grt
check_constraints
save_stage grt
