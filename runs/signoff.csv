name,figure,value
quinoa_lane,bench_alternating_end_ns,367787
quinoa_lane,bench_alternating_mpix_s,63.83
quinoa_lane,bench_alternating_start_ns,143177
quinoa_lane,bench_bist_cycles,2574
quinoa_lane,bench_clustered_mpix_s,65.7
quinoa_lane,bench_correlated_mpix_s,61.14
quinoa_lane,bench_idle_end_ns,30457.6
quinoa_lane,bench_idle_start_ns,829.6
quinoa_lane,bench_ramp_mpix_s,56.67
quinoa_lane,bench_rate_end_ns,112342
quinoa_lane,bench_rate_mpix_s,64.68
quinoa_lane,bench_rate_start_ns,17347.2
quinoa_lane,bench_workload_end_ns,116320
quinoa_lane,bench_workload_mpix_s,31.74
quinoa_lane,bench_workload_start_ns,19524.9
quinoa_lane,bench_worst_mix_mpix_s,62.88
quinoa_lane,cell_area_um2,435329
quinoa_lane,core_area_um2,1.36391e+06
quinoa_lane,die_area_um2,1.38517e+06
quinoa_lane,excepted_endpoints,0
quinoa_lane,exceptions,4
quinoa_lane,hold_slack_ns,0.079035
quinoa_lane,period_ns,7.407
quinoa_lane,power_mw,34.0191
quinoa_lane,setup_slack_ns,0.718966
quinoa_lane,synth_cells,16530
quinoa_lane,timed_endpoints,18262
quinoa_lane,wire_length_um,1.33339e+06
quinoa_mbe,bench_alternating_end_ns,367787
quinoa_mbe,bench_alternating_mpix_s,63.83
quinoa_mbe,bench_alternating_start_ns,143177
quinoa_mbe,bench_bist_cycles,2574
quinoa_mbe,bench_clustered_mpix_s,65.7
quinoa_mbe,bench_correlated_mpix_s,61.14
quinoa_mbe,bench_idle_end_ns,30457.6
quinoa_mbe,bench_idle_start_ns,829.6
quinoa_mbe,bench_ramp_mpix_s,56.67
quinoa_mbe,bench_rate_end_ns,112342
quinoa_mbe,bench_rate_mpix_s,64.68
quinoa_mbe,bench_rate_start_ns,17347.2
quinoa_mbe,bench_workload_end_ns,116320
quinoa_mbe,bench_workload_mpix_s,31.74
quinoa_mbe,bench_workload_start_ns,19524.9
quinoa_mbe,bench_worst_mix_mpix_s,62.88
quinoa_mbe,cell_area_um2,847116
quinoa_mbe,core_area_um2,4.10722e+06
quinoa_mbe,die_area_um2,7.04626e+06
quinoa_mbe,excepted_endpoints,4642
quinoa_mbe,exceptions,30
quinoa_mbe,hold_slack_ns,0.076938
quinoa_mbe,max_delays_ns,17.407
quinoa_mbe,period_ns,7.407
quinoa_mbe,power_mw,159.567
quinoa_mbe,setup_slack_ns,0.815962
quinoa_mbe,synth_cells,35270
quinoa_mbe,timed_endpoints,31634
quinoa_mbe,wire_length_um,3.15864e+06
