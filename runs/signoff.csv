name,figure,value
lqg_slice,bench_cmd_latency,4
lqg_slice,bench_cycles,182806
lqg_slice,bench_frame_cycles,536
lqg_slice,bench_loop_latency,24
lqg_slice,bench_slope_latency,4
lqg_slice,bench_workload_end_ns,1.44728e+06
lqg_slice,bench_workload_start_ns,627892
lqg_slice,cell_area_um2,2.89091e+06
lqg_slice,core_area_um2,6.66611e+06
lqg_slice,die_area_um2,6.81477e+06
lqg_slice,excepted_endpoints,0
lqg_slice,exceptions,4
lqg_slice,hold_slack_ns,0.041577
lqg_slice,period_ns,8
lqg_slice,power_mw,175.68
lqg_slice,setup_slack_ns,0.346269
lqg_slice,synth_cells,150728
lqg_slice,timed_endpoints,94238
lqg_slice,wire_length_um,9.66793e+06
lqg_slice_133,bench_cmd_latency,4
lqg_slice_133,bench_cycles,182806
lqg_slice_133,bench_frame_cycles,536
lqg_slice_133,bench_loop_latency,24
lqg_slice_133,bench_slope_latency,4
lqg_slice_133,bench_workload_end_ns,1.35683e+06
lqg_slice_133,bench_workload_start_ns,588649
lqg_slice_133,cell_area_um2,2.88314e+06
lqg_slice_133,core_area_um2,6.66611e+06
lqg_slice_133,die_area_um2,6.81477e+06
lqg_slice_133,excepted_endpoints,0
lqg_slice_133,exceptions,3
lqg_slice_133,hold_slack_ns,0.022648
lqg_slice_133,period_ns,7.5
lqg_slice_133,power_mw,186.844
lqg_slice_133,setup_slack_ns,0.213251
lqg_slice_133,synth_cells,151858
lqg_slice_133,timed_endpoints,117388
lqg_slice_133,wire_length_um,9.86413e+06
lqg_slice_133_spares,bench_cmd_latency,4
lqg_slice_133_spares,bench_cycles,182806
lqg_slice_133_spares,bench_frame_cycles,536
lqg_slice_133_spares,bench_loop_latency,24
lqg_slice_133_spares,bench_slope_latency,4
lqg_slice_133_spares,bench_workload_end_ns,1.35683e+06
lqg_slice_133_spares,bench_workload_start_ns,588649
lqg_slice_133_spares,cell_area_um2,2.95528e+06
lqg_slice_133_spares,core_area_um2,6.66611e+06
lqg_slice_133_spares,die_area_um2,6.81477e+06
lqg_slice_133_spares,excepted_endpoints,0
lqg_slice_133_spares,exceptions,3
lqg_slice_133_spares,hold_slack_ns,0.068189
lqg_slice_133_spares,period_ns,7.5
lqg_slice_133_spares,power_mw,192.887
lqg_slice_133_spares,setup_slack_ns,0.173825
lqg_slice_133_spares,synth_cells,151858
lqg_slice_133_spares,timed_endpoints,118504
lqg_slice_133_spares,wire_length_um,1.00494e+07
lqg_slice_eco1,bench_cmd_latency,4
lqg_slice_eco1,bench_cycles,182806
lqg_slice_eco1,bench_frame_cycles,536
lqg_slice_eco1,bench_loop_latency,24
lqg_slice_eco1,bench_slope_latency,4
lqg_slice_eco1,bench_workload_end_ns,1.44728e+06
lqg_slice_eco1,bench_workload_start_ns,627892
lqg_slice_eco1,cell_area_um2,2.89732e+06
lqg_slice_eco1,core_area_um2,6.66611e+06
lqg_slice_eco1,die_area_um2,6.81477e+06
lqg_slice_eco1,excepted_endpoints,0
lqg_slice_eco1,exceptions,4
lqg_slice_eco1,hold_slack_ns,0.042568
lqg_slice_eco1,period_ns,8
lqg_slice_eco1,power_mw,175.935
lqg_slice_eco1,setup_slack_ns,0.346295
lqg_slice_eco1,synth_cells,150773
lqg_slice_eco1,timed_endpoints,94458
lqg_slice_eco1,wire_length_um,9.72553e+06
lqg_slice_release12,bench_cmd_latency,4
lqg_slice_release12,bench_cycles,182806
lqg_slice_release12,bench_frame_cycles,536
lqg_slice_release12,bench_loop_latency,24
lqg_slice_release12,bench_slope_latency,4
lqg_slice_release12,bench_workload_end_ns,1.44728e+06
lqg_slice_release12,bench_workload_start_ns,627892
lqg_slice_release12,cell_area_um2,2.89732e+06
lqg_slice_release12,core_area_um2,6.66611e+06
lqg_slice_release12,die_area_um2,6.81477e+06
lqg_slice_release12,excepted_endpoints,0
lqg_slice_release12,exceptions,3
lqg_slice_release12,hold_slack_ns,0.042568
lqg_slice_release12,period_ns,8
lqg_slice_release12,power_mw,175.935
lqg_slice_release12,setup_slack_ns,0.346295
lqg_slice_release12,synth_cells,150773
lqg_slice_release12,timed_endpoints,117418
lqg_slice_release12,wire_length_um,9.72553e+06
lqg_slice_release22,bench_cmd_latency,4
lqg_slice_release22,bench_cycles,182806
lqg_slice_release22,bench_frame_cycles,536
lqg_slice_release22,bench_loop_latency,24
lqg_slice_release22,bench_slope_latency,4
lqg_slice_release22,bench_workload_end_ns,1.35683e+06
lqg_slice_release22,bench_workload_start_ns,588649
lqg_slice_release22,cell_area_um2,2.96249e+06
lqg_slice_release22,core_area_um2,6.66611e+06
lqg_slice_release22,die_area_um2,6.81477e+06
lqg_slice_release22,excepted_endpoints,0
lqg_slice_release22,exceptions,3
lqg_slice_release22,hold_slack_ns,0.045076
lqg_slice_release22,period_ns,7.5
lqg_slice_release22,power_mw,191.336
lqg_slice_release22,setup_slack_ns,0.122934
lqg_slice_release22,synth_cells,151163
lqg_slice_release22,timed_endpoints,118448
lqg_slice_release22,wire_length_um,9.96959e+06
lqg_slice_release23,bench_cmd_latency,4
lqg_slice_release23,bench_cycles,182806
lqg_slice_release23,bench_frame_cycles,536
lqg_slice_release23,bench_loop_latency,24
lqg_slice_release23,bench_slope_latency,4
lqg_slice_release23,bench_workload_end_ns,1.35683e+06
lqg_slice_release23,bench_workload_start_ns,588649
lqg_slice_release23,cell_area_um2,2.93875e+06
lqg_slice_release23,core_area_um2,6.66611e+06
lqg_slice_release23,die_area_um2,6.81477e+06
lqg_slice_release23,excepted_endpoints,0
lqg_slice_release23,exceptions,3
lqg_slice_release23,hold_slack_ns,0.03617
lqg_slice_release23,period_ns,7.5
lqg_slice_release23,power_mw,191.457
lqg_slice_release23,setup_slack_ns,0.127575
lqg_slice_release23,synth_cells,151465
lqg_slice_release23,timed_endpoints,118448
lqg_slice_release23,wire_length_um,9.73883e+06
