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
