name,figure,value
fas_sched,bench_cycles,4834
fas_sched,bench_decisions_per_cycle,1
fas_sched,bench_host_beats_per_cycle,3.676
fas_sched,bench_window_end_ns,5159.1
fas_sched,bench_window_start_ns,2793
fas_sched,cell_area_um2,2774.49
fas_sched,core_area_um2,6413.12
fas_sched,die_area_um2,6763.73
fas_sched,excepted_endpoints,0
fas_sched,exceptions,2
fas_sched,hold_slack_ns,0.015049
fas_sched,period_ns,1.176
fas_sched,power_mw,39.9947
fas_sched,setup_slack_ns,0.035001
fas_sched,synth_cells,15586
fas_sched,timed_endpoints,15022
fas_sched,wire_length_um,101457
fas_sched-credit,bench_cycles,4855
fas_sched-credit,bench_decisions_per_cycle,1
fas_sched-credit,bench_host_beats_per_cycle,3.676
fas_sched-credit,bench_window_end_ns,5159.1
fas_sched-credit,bench_window_start_ns,2793
fas_sched-credit,cell_area_um2,2844.05
fas_sched-credit,core_area_um2,6428.44
fas_sched-credit,die_area_um2,6849.86
fas_sched-credit,excepted_endpoints,0
fas_sched-credit,exceptions,2
fas_sched-credit,hold_slack_ns,0.014407
fas_sched-credit,period_ns,1.176
fas_sched-credit,power_mw,40.047
fas_sched-credit,setup_slack_ns,0.033657
fas_sched-credit,synth_cells,15936
fas_sched-credit,timed_endpoints,15150
fas_sched-credit,wire_length_um,111197
fas_sched-fix,bench_cycles,4855
fas_sched-fix,bench_decisions_per_cycle,1
fas_sched-fix,bench_host_beats_per_cycle,3.676
fas_sched-fix,bench_window_end_ns,5159.1
fas_sched-fix,bench_window_start_ns,2793
fas_sched-fix,cell_area_um2,2854.24
fas_sched-fix,core_area_um2,6416.88
fas_sched-fix,die_area_um2,6837.71
fas_sched-fix,excepted_endpoints,0
fas_sched-fix,exceptions,2
fas_sched-fix,hold_slack_ns,0.014492
fas_sched-fix,period_ns,1.176
fas_sched-fix,power_mw,40.0874
fas_sched-fix,setup_slack_ns,0.033306
fas_sched-fix,synth_cells,15851
fas_sched-fix,timed_endpoints,15150
fas_sched-fix,wire_length_um,110838
fas_sched-spare,bench_cycles,4834
fas_sched-spare,bench_decisions_per_cycle,1
fas_sched-spare,bench_host_beats_per_cycle,3.676
fas_sched-spare,bench_window_end_ns,5159.1
fas_sched-spare,bench_window_start_ns,2793
fas_sched-spare,cell_area_um2,2835.91
fas_sched-spare,core_area_um2,6416.88
fas_sched-spare,die_area_um2,6837.71
fas_sched-spare,excepted_endpoints,0
fas_sched-spare,exceptions,2
fas_sched-spare,hold_slack_ns,0.01516
fas_sched-spare,period_ns,1.176
fas_sched-spare,power_mw,40.0224
fas_sched-spare,setup_slack_ns,0.035079
fas_sched-spare,synth_cells,15586
fas_sched-spare,timed_endpoints,15022
fas_sched-spare,wire_length_um,109968
fas_sched_narrow,bench_cycles,4834
fas_sched_narrow,bench_decisions_per_cycle,1
fas_sched_narrow,bench_host_beats_per_cycle,3.676
fas_sched_narrow,bench_window_end_ns,5159.1
fas_sched_narrow,bench_window_start_ns,2793
fas_sched_narrow,cell_area_um2,2815.75
fas_sched_narrow,core_area_um2,6416.88
fas_sched_narrow,die_area_um2,6837.71
fas_sched_narrow,excepted_endpoints,0
fas_sched_narrow,exceptions,2
fas_sched_narrow,hold_slack_ns,0.01564
fas_sched_narrow,period_ns,1.176
fas_sched_narrow,power_mw,40.0294
fas_sched_narrow,setup_slack_ns,0.03892
fas_sched_narrow,synth_cells,15586
fas_sched_narrow,timed_endpoints,15022
fas_sched_narrow,wire_length_um,110879
fas_slice,bench_cycles,4834
fas_slice,bench_decisions_per_cycle,1
fas_slice,bench_host_beats_per_cycle,3.676
fas_slice,bench_window_end_ns,5159.1
fas_slice,bench_window_start_ns,2793
fas_slice,cell_area_um2,4496.54
fas_slice,core_area_um2,16146.2
fas_slice,die_area_um2,16737.2
fas_slice,excepted_endpoints,0
fas_slice,exceptions,2
fas_slice,hold_slack_ns,0.01279
fas_slice,period_ns,1.176
fas_slice,power_mw,35.397
fas_slice,setup_slack_ns,0.057532
fas_slice,synth_cells,20120
fas_slice,timed_endpoints,31812
fas_slice,wire_length_um,227513
fas_slice-fix,bench_cycles,4855
fas_slice-fix,bench_decisions_per_cycle,1
fas_slice-fix,bench_host_beats_per_cycle,3.676
fas_slice-fix,bench_window_end_ns,5159.1
fas_slice-fix,bench_window_start_ns,2793
fas_slice-fix,cell_area_um2,4537.54
fas_slice-fix,core_area_um2,16146.2
fas_slice-fix,die_area_um2,16737.2
fas_slice-fix,excepted_endpoints,0
fas_slice-fix,exceptions,2
fas_slice-fix,hold_slack_ns,0.00141
fas_slice-fix,period_ns,1.176
fas_slice-fix,power_mw,35.5206
fas_slice-fix,setup_slack_ns,0.040638
fas_slice-fix,synth_cells,19991
fas_slice-fix,timed_endpoints,31812
fas_slice-fix,wire_length_um,236671
fas_slice-spare,bench_cycles,4834
fas_slice-spare,bench_decisions_per_cycle,1
fas_slice-spare,bench_host_beats_per_cycle,3.676
fas_slice-spare,bench_window_end_ns,5159.1
fas_slice-spare,bench_window_start_ns,2793
fas_slice-spare,cell_area_um2,4520.73
fas_slice-spare,core_area_um2,16146.2
fas_slice-spare,die_area_um2,16737.2
fas_slice-spare,excepted_endpoints,0
fas_slice-spare,exceptions,2
fas_slice-spare,hold_slack_ns,0.012704
fas_slice-spare,period_ns,1.176
fas_slice-spare,power_mw,35.3337
fas_slice-spare,setup_slack_ns,0.056206
fas_slice-spare,synth_cells,20120
fas_slice-spare,timed_endpoints,31812
fas_slice-spare,wire_length_um,226987
fas_top,bench_cycles,4834
fas_top,bench_decisions_per_cycle,1
fas_top,bench_host_beats_per_cycle,3.676
fas_top,bench_window_end_ns,5159.1
fas_top,bench_window_start_ns,2793
fas_top,cell_area_um2,4382.63
fas_top,core_area_um2,133687
fas_top,die_area_um2,135273
fas_top,excepted_endpoints,4
fas_top,exceptions,6
fas_top,hold_slack_ns,0.012362
fas_top,max_delays_ns,1.176
fas_top,period_ns,1.176
fas_top,power_mw,197.722
fas_top,setup_slack_ns,0.088959
fas_top,synth_cells,16473
fas_top,timed_endpoints,24970
fas_top,wire_length_um,796429
fas_top-counters,bench_cycles,4854
fas_top-counters,bench_decisions_per_cycle,1
fas_top-counters,bench_host_beats_per_cycle,3.676
fas_top-counters,bench_window_end_ns,5159.1
fas_top-counters,bench_window_start_ns,2793
fas_top-counters,cell_area_um2,4623.42
fas_top-counters,core_area_um2,133687
fas_top-counters,die_area_um2,135273
fas_top-counters,excepted_endpoints,4
fas_top-counters,exceptions,6
fas_top-counters,hold_slack_ns,0.01248
fas_top-counters,max_delays_ns,1.176
fas_top-counters,period_ns,1.176
fas_top-counters,power_mw,198.165
fas_top-counters,setup_slack_ns,0.087058
fas_top-counters,synth_cells,17967
fas_top-counters,timed_endpoints,26058
fas_top-counters,wire_length_um,832261
fas_top-credit,bench_cycles,4855
fas_top-credit,bench_decisions_per_cycle,1
fas_top-credit,bench_host_beats_per_cycle,3.676
fas_top-credit,bench_window_end_ns,5159.1
fas_top-credit,bench_window_start_ns,2793
fas_top-credit,cell_area_um2,4377.47
fas_top-credit,core_area_um2,112575
fas_top-credit,die_area_um2,114040
fas_top-credit,excepted_endpoints,4
fas_top-credit,exceptions,6
fas_top-credit,hold_slack_ns,0.017381
fas_top-credit,max_delays_ns,1.176
fas_top-credit,period_ns,1.176
fas_top-credit,power_mw,198.627
fas_top-credit,setup_slack_ns,0.066284
fas_top-credit,synth_cells,18101
fas_top-credit,timed_endpoints,26062
fas_top-credit,wire_length_um,733934
fas_top-fix,bench_cycles,4855
fas_top-fix,bench_decisions_per_cycle,1
fas_top-fix,bench_host_beats_per_cycle,3.676
fas_top-fix,bench_window_end_ns,5159.1
fas_top-fix,bench_window_start_ns,2793
fas_top-fix,cell_area_um2,4295.11
fas_top-fix,core_area_um2,112575
fas_top-fix,die_area_um2,114040
fas_top-fix,excepted_endpoints,4
fas_top-fix,exceptions,6
fas_top-fix,hold_slack_ns,0.012541
fas_top-fix,max_delays_ns,1.176
fas_top-fix,period_ns,1.176
fas_top-fix,power_mw,198.44
fas_top-fix,setup_slack_ns,0.096527
fas_top-fix,synth_cells,18060
fas_top-fix,timed_endpoints,26062
fas_top-fix,wire_length_um,733958
fas_top-narrow,bench_cycles,4854
fas_top-narrow,bench_decisions_per_cycle,1
fas_top-narrow,bench_host_beats_per_cycle,3.676
fas_top-narrow,bench_window_end_ns,5159.1
fas_top-narrow,bench_window_start_ns,2793
fas_top-narrow,cell_area_um2,4187.96
fas_top-narrow,core_area_um2,112575
fas_top-narrow,die_area_um2,114040
fas_top-narrow,excepted_endpoints,4
fas_top-narrow,exceptions,6
fas_top-narrow,hold_slack_ns,0.009121
fas_top-narrow,max_delays_ns,1.176
fas_top-narrow,period_ns,1.176
fas_top-narrow,power_mw,197.876
fas_top-narrow,setup_slack_ns,0.089416
fas_top-narrow,synth_cells,18286
fas_top-narrow,timed_endpoints,26058
fas_top-narrow,wire_length_um,717142
fas_top-spare,bench_cycles,4854
fas_top-spare,bench_decisions_per_cycle,1
fas_top-spare,bench_host_beats_per_cycle,3.676
fas_top-spare,bench_window_end_ns,5159.1
fas_top-spare,bench_window_start_ns,2793
fas_top-spare,cell_area_um2,4508.37
fas_top-spare,core_area_um2,112575
fas_top-spare,die_area_um2,114040
fas_top-spare,excepted_endpoints,4
fas_top-spare,exceptions,6
fas_top-spare,hold_slack_ns,0.017054
fas_top-spare,max_delays_ns,1.176
fas_top-spare,period_ns,1.176
fas_top-spare,power_mw,197.98
fas_top-spare,setup_slack_ns,0.079521
fas_top-spare,synth_cells,17984
fas_top-spare,timed_endpoints,26058
fas_top-spare,wire_length_um,734088
fas_top-status,bench_cycles,4854
fas_top-status,bench_decisions_per_cycle,1
fas_top-status,bench_host_beats_per_cycle,3.676
fas_top-status,bench_window_end_ns,5159.1
fas_top-status,bench_window_start_ns,2793
fas_top-status,cell_area_um2,4508.37
fas_top-status,core_area_um2,112575
fas_top-status,die_area_um2,114040
fas_top-status,excepted_endpoints,4
fas_top-status,exceptions,6
fas_top-status,hold_slack_ns,0.017054
fas_top-status,max_delays_ns,1.176
fas_top-status,period_ns,1.176
fas_top-status,power_mw,197.982
fas_top-status,setup_slack_ns,0.079515
fas_top-status,synth_cells,18076
fas_top-status,timed_endpoints,26062
fas_top-status,wire_length_um,734399
