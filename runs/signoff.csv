name,figure,value
nilgiri_pim,bench_column_cycles,4
nilgiri_pim,bench_cycles,1450
nilgiri_pim,bench_lanes,4
nilgiri_pim,bench_mbist_cycles,689
nilgiri_pim,bench_workload_end_ns,1575.95
nilgiri_pim,bench_workload_start_ns,32.775
nilgiri_pim,cell_area_um2,1596.8
nilgiri_pim,column_lane_cycles,16
nilgiri_pim,core_area_um2,83844.2
nilgiri_pim,die_area_um2,84625.6
nilgiri_pim,excepted_endpoints,1548
nilgiri_pim,exceptions,14
nilgiri_pim,hold_slack_ns,-0.005885
nilgiri_pim,max_delays_ns,1
nilgiri_pim,period_ns,1.111
nilgiri_pim,power_mw,108.919
nilgiri_pim,setup_slack_ns,-0.026744
nilgiri_pim,synth_cells,6370
nilgiri_pim,timed_endpoints,31036
nilgiri_pim,wire_length_um,131896
pim_partition,bench_column_cycles,4
pim_partition,bench_cycles,1450
pim_partition,bench_lanes,4
pim_partition,bench_mbist_cycles,689
pim_partition,bench_workload_end_ns,1575.95
pim_partition,bench_workload_start_ns,32.775
pim_partition,cell_area_um2,3059.73
pim_partition,core_area_um2,7069.08
pim_partition,die_area_um2,7267.14
pim_partition,excepted_endpoints,27
pim_partition,exceptions,10
pim_partition,hold_slack_ns,0.010039
pim_partition,period_ns,1.111
pim_partition,power_mw,13.3645
pim_partition,setup_slack_ns,0.026438
pim_partition,synth_cells,22069
pim_partition,timed_endpoints,21136
pim_partition,wire_length_um,129744
