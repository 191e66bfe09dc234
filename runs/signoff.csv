name,figure,value
quinoa_lane,bench_alternating_end_ns,395415
quinoa_lane,bench_alternating_mpix_s,57.43
quinoa_lane,bench_alternating_start_ns,145777
quinoa_lane,bench_bist_cycles,2574
quinoa_lane,bench_clustered_mpix_s,50.25
quinoa_lane,bench_correlated_mpix_s,60.21
quinoa_lane,bench_idle_end_ns,30457.6
quinoa_lane,bench_idle_start_ns,829.6
quinoa_lane,bench_ramp_mpix_s,55.97
quinoa_lane,bench_rate_end_ns,116290
quinoa_lane,bench_rate_mpix_s,62.84
quinoa_lane,bench_rate_start_ns,18517.5
quinoa_lane,bench_workload_end_ns,116268
quinoa_lane,bench_workload_mpix_s,31.75
quinoa_lane,bench_workload_start_ns,19502.6
quinoa_lane,cell_area_um2,432999
quinoa_lane,core_area_um2,1.36391e+06
quinoa_lane,die_area_um2,1.38517e+06
quinoa_lane,excepted_endpoints,0
quinoa_lane,exceptions,4
quinoa_lane,hold_slack_ns,0.085755
quinoa_lane,period_ns,7.407
quinoa_lane,power_mw,40.9839
quinoa_lane,setup_slack_ns,0.894631
quinoa_lane,synth_cells,16496
quinoa_lane,timed_endpoints,18128
quinoa_lane,wire_length_um,1.34528e+06
quinoa_mbe,bench_alternating_end_ns,395415
quinoa_mbe,bench_alternating_mpix_s,57.43
quinoa_mbe,bench_alternating_start_ns,145777
quinoa_mbe,bench_bist_cycles,2574
quinoa_mbe,bench_clustered_mpix_s,50.25
quinoa_mbe,bench_correlated_mpix_s,60.21
quinoa_mbe,bench_idle_end_ns,30457.6
quinoa_mbe,bench_idle_start_ns,829.6
quinoa_mbe,bench_ramp_mpix_s,55.97
quinoa_mbe,bench_rate_end_ns,116290
quinoa_mbe,bench_rate_mpix_s,62.84
quinoa_mbe,bench_rate_start_ns,18517.5
quinoa_mbe,bench_workload_end_ns,116268
quinoa_mbe,bench_workload_mpix_s,31.75
quinoa_mbe,bench_workload_start_ns,19502.6
quinoa_mbe,cell_area_um2,762150
quinoa_mbe,core_area_um2,4.10722e+06
quinoa_mbe,die_area_um2,7.04626e+06
quinoa_mbe,excepted_endpoints,4642
quinoa_mbe,exceptions,30
quinoa_mbe,hold_slack_ns,0.082369
quinoa_mbe,max_delays_ns,17.407
quinoa_mbe,period_ns,7.407
quinoa_mbe,power_mw,190.847
quinoa_mbe,setup_slack_ns,0.68767
quinoa_mbe,synth_cells,33443
quinoa_mbe,timed_endpoints,28670
quinoa_mbe,wire_length_um,3.11491e+06
