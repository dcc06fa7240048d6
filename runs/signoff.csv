name,figure,value
nilgiri_pim,bench_column_cycles,4
nilgiri_pim,bench_cycles,1452
nilgiri_pim,bench_lanes,4
nilgiri_pim,bench_mbist_cycles,689
nilgiri_pim,bench_workload_end_ns,1575.95
nilgiri_pim,bench_workload_loop_columns,256
nilgiri_pim,bench_workload_loop_end_ns,1508.18
nilgiri_pim,bench_workload_loop_start_ns,370.519
nilgiri_pim,bench_workload_start_ns,32.775
nilgiri_pim,cell_area_um2,1687.52
nilgiri_pim,column_lane_cycles,16
nilgiri_pim,core_area_um2,87319.6
nilgiri_pim,die_area_um2,88108
nilgiri_pim,excepted_endpoints,1548
nilgiri_pim,exceptions,14
nilgiri_pim,hold_slack_ns,0.006427
nilgiri_pim,max_delays_ns,1
nilgiri_pim,period_ns,1.111
nilgiri_pim,power_mw,133.922
nilgiri_pim,setup_slack_ns,0.038401
nilgiri_pim,synth_cells,6379
nilgiri_pim,timed_endpoints,31136
nilgiri_pim,wire_length_um,130401
pim_partition,bench_column_cycles,4
pim_partition,bench_cycles,1452
pim_partition,bench_lanes,4
pim_partition,bench_mbist_cycles,689
pim_partition,bench_workload_end_ns,1575.95
pim_partition,bench_workload_loop_columns,256
pim_partition,bench_workload_loop_end_ns,1508.18
pim_partition,bench_workload_loop_start_ns,370.519
pim_partition,bench_workload_start_ns,32.775
pim_partition,cell_area_um2,3038.03
pim_partition,core_area_um2,7431.6
pim_partition,die_area_um2,7636.65
pim_partition,excepted_endpoints,27
pim_partition,exceptions,10
pim_partition,hold_slack_ns,0.009959
pim_partition,period_ns,1.111
pim_partition,power_mw,16.418
pim_partition,setup_slack_ns,0.022817
pim_partition,synth_cells,22069
pim_partition,timed_endpoints,21136
pim_partition,wire_length_um,133879
