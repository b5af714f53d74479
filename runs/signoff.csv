name,figure,value
regen_part,bench_idle_end_ns,145442
regen_part,bench_idle_start_ns,6423
regen_part,bench_workload_chip_updates,122880
regen_part,bench_workload_cycles,15757
regen_part,bench_workload_end_ns,162993
regen_part,bench_workload_start_ns,26214
regen_part,cell_area_um2,211365
regen_part,core_area_um2,1.44763e+06
regen_part,die_area_um2,1.50087e+06
regen_part,excepted_endpoints,0
regen_part,exceptions,4
regen_part,hold_slack_ns,0.040076
regen_part,period_ns,8.6805
regen_part,power_mw,24.2224
regen_part,setup_slack_ns,0.51091
regen_part,synth_cells,10995
regen_part,timed_endpoints,7442
regen_part,wire_length_um,720769
regen_top,bench_idle_end_ns,145442
regen_top,bench_idle_start_ns,6423
regen_top,bench_workload_chip_updates,122880
regen_top,bench_workload_cycles,15757
regen_top,bench_workload_end_ns,162993
regen_top,bench_workload_start_ns,26214
regen_top,cell_area_um2,1.32737e+06
regen_top,core_area_um2,8.41959e+06
regen_top,die_area_um2,8.67007e+06
regen_top,excepted_endpoints,3673
regen_top,exceptions,7
regen_top,hold_slack_ns,0.068349
regen_top,max_delays_ns,33.0207
regen_top,period_ns,8.6805
regen_top,power_mw,142.684
regen_top,setup_slack_ns,0.284687
regen_top,sustained_chip_updates_per_cycle,7.79844
regen_top,synth_cells,49676
regen_top,timed_endpoints,46312
regen_top,wire_length_um,4.3731e+06
