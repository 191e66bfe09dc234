name,figure,value
quinoa_lane,bench_alternating_end_ns,357832
quinoa_lane,bench_alternating_full_mpix_s,63.74
quinoa_lane,bench_alternating_mpix_s,66.5
quinoa_lane,bench_alternating_start_ns,142266
quinoa_lane,bench_bist_cycles,2574
quinoa_lane,bench_clustered_full_mpix_s,67.33
quinoa_lane,bench_clustered_mpix_s,66.61
quinoa_lane,bench_correlated_mpix_s,61.22
quinoa_lane,bench_heavy_run_full_mpix_s,60.36
quinoa_lane,bench_idle_end_ns,30457.6
quinoa_lane,bench_idle_start_ns,829.6
quinoa_lane,bench_ramp_mpix_s,56.97
quinoa_lane,bench_rate_end_ns,109068
quinoa_lane,bench_rate_mpix_s,66.72
quinoa_lane,bench_rate_start_ns,16984.3
quinoa_lane,bench_workload_end_ns,116260
quinoa_lane,bench_workload_mpix_s,31.75
quinoa_lane,bench_workload_start_ns,19510
quinoa_lane,bench_worst_mix_mpix_s,64.09
quinoa_lane,cell_area_um2,504860
quinoa_lane,core_area_um2,1.36391e+06
quinoa_lane,die_area_um2,1.38517e+06
quinoa_lane,excepted_endpoints,0
quinoa_lane,exceptions,4
quinoa_lane,hold_slack_ns,0.088164
quinoa_lane,period_ns,7.407
quinoa_lane,power_mw,34.7571
quinoa_lane,setup_slack_ns,0.62875
quinoa_lane,synth_cells,18336
quinoa_lane,timed_endpoints,21448
quinoa_lane,wire_length_um,1.52558e+06
quinoa_mbe,bench_alternating_end_ns,357832
quinoa_mbe,bench_alternating_full_mpix_s,63.74
quinoa_mbe,bench_alternating_mpix_s,66.5
quinoa_mbe,bench_alternating_start_ns,142266
quinoa_mbe,bench_bist_cycles,2574
quinoa_mbe,bench_clustered_full_mpix_s,67.33
quinoa_mbe,bench_clustered_mpix_s,66.61
quinoa_mbe,bench_correlated_mpix_s,61.22
quinoa_mbe,bench_heavy_run_full_mpix_s,60.36
quinoa_mbe,bench_idle_end_ns,30457.6
quinoa_mbe,bench_idle_start_ns,829.6
quinoa_mbe,bench_ramp_mpix_s,56.97
quinoa_mbe,bench_rate_end_ns,109068
quinoa_mbe,bench_rate_mpix_s,66.72
quinoa_mbe,bench_rate_start_ns,16984.3
quinoa_mbe,bench_workload_end_ns,116260
quinoa_mbe,bench_workload_mpix_s,31.75
quinoa_mbe,bench_workload_start_ns,19510
quinoa_mbe,bench_worst_mix_mpix_s,64.09
quinoa_mbe,cell_area_um2,849453
quinoa_mbe,core_area_um2,4.10722e+06
quinoa_mbe,die_area_um2,7.04626e+06
quinoa_mbe,excepted_endpoints,4642
quinoa_mbe,exceptions,30
quinoa_mbe,hold_slack_ns,0.08545
quinoa_mbe,max_delays_ns,17.407
quinoa_mbe,period_ns,7.407
quinoa_mbe,power_mw,162.494
quinoa_mbe,setup_slack_ns,0.789383
quinoa_mbe,synth_cells,35400
quinoa_mbe,timed_endpoints,31640
quinoa_mbe,wire_length_um,3.25532e+06
