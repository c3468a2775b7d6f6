name,figure,value
drawknife_kf,bench_full_bin_interval_cycles,98
drawknife_kf,bench_idle_end_ns,342621
drawknife_kf,bench_idle_start_ns,308581
drawknife_kf,bench_load_end_ns,231783
drawknife_kf,bench_load_start_ns,97665
drawknife_kf,bench_mac_columns,4
drawknife_kf,bench_seed_interval_cycles,82.08
drawknife_kf,bench_two_seed_interval_cycles,181.67
drawknife_kf,cell_area_um2,1.95556e+06
drawknife_kf,core_area_um2,4.37118e+06
drawknife_kf,die_area_um2,4.46244e+06
drawknife_kf,excepted_endpoints,3064
drawknife_kf,exceptions,18
drawknife_kf,hold_slack_ns,0.047047
drawknife_kf,max_delays_ns,8.51
drawknife_kf,period_ns,8.51
drawknife_kf,power_mw,52.2004
drawknife_kf,seed_interval_column_cycles,328.32
drawknife_kf,setup_slack_ns,0.567169
drawknife_kf,synth_cells,187374
drawknife_kf,timed_endpoints,60114
drawknife_kf,wire_length_um,6.48913e+06
drawknife_kf_eco,bench_full_bin_interval_cycles,98
drawknife_kf_eco,bench_idle_end_ns,342621
drawknife_kf_eco,bench_idle_start_ns,308581
drawknife_kf_eco,bench_load_end_ns,231783
drawknife_kf_eco,bench_load_start_ns,97665
drawknife_kf_eco,bench_mac_columns,4
drawknife_kf_eco,bench_seed_interval_cycles,82.08
drawknife_kf_eco,bench_two_seed_interval_cycles,181.67
drawknife_kf_eco,cell_area_um2,1.95906e+06
drawknife_kf_eco,core_area_um2,4.37118e+06
drawknife_kf_eco,die_area_um2,4.46244e+06
drawknife_kf_eco,eco_change_pct,0.21235
drawknife_kf_eco,excepted_endpoints,3064
drawknife_kf_eco,exceptions,18
drawknife_kf_eco,hold_slack_ns,0.049908
drawknife_kf_eco,max_delays_ns,8.51
drawknife_kf_eco,period_ns,8.51
drawknife_kf_eco,power_mw,53.5974
drawknife_kf_eco,seed_interval_column_cycles,328.32
drawknife_kf_eco,setup_slack_ns,0.413749
drawknife_kf_eco,synth_cells,187374
drawknife_kf_eco,timed_endpoints,60114
drawknife_kf_eco,wire_length_um,6.49178e+06
