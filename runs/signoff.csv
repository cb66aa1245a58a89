name,figure,value
ofe,bench_axi_read_busy_pct,58
ofe,bench_axi_read_toggle_pct,73
ofe,bench_axi_write_busy_pct,11
ofe,bench_cycles_per_feature,418
ofe,bench_loop_cycles,7
ofe,bench_track_start_ns,187301
ofe,bench_virus_cycles_per_feature,418
ofe,cell_area_um2,2.55914e+06
ofe,core_area_um2,7.23474e+06
ofe,die_area_um2,7.47731e+06
ofe,excepted_endpoints,3178
ofe,exceptions,17
ofe,hold_slack_ns,0.050583
ofe,max_delays_ns,8.51
ofe,period_ns,8.51
ofe,power_mw,158.931
ofe,setup_slack_ns,0.002039
ofe,synth_cells,128181
ofe,timed_endpoints,122225
ofe,wire_length_um,8.80487e+06
ofe_eco,bench_axi_read_busy_pct,58
ofe_eco,bench_axi_read_toggle_pct,73
ofe_eco,bench_axi_write_busy_pct,11
ofe_eco,bench_cycles_per_feature,418
ofe_eco,bench_loop_cycles,7
ofe_eco,bench_track_start_ns,187301
ofe_eco,cell_area_um2,2.55358e+06
ofe_eco,core_area_um2,7.23474e+06
ofe_eco,die_area_um2,7.47731e+06
ofe_eco,excepted_endpoints,3182
ofe_eco,exceptions,15
ofe_eco,hold_slack_ns,0.050037
ofe_eco,max_delays_ns,8.51
ofe_eco,period_ns,8.51
ofe_eco,power_mw,161.995
ofe_eco,setup_slack_ns,0.005954
ofe_eco,synth_cells,127372
ofe_eco,timed_endpoints,122092
ofe_eco,wire_length_um,8.98546e+06
ofe_eco2,bench_axi_read_busy_pct,58
ofe_eco2,bench_axi_read_toggle_pct,73
ofe_eco2,bench_axi_write_busy_pct,11
ofe_eco2,bench_cycles_per_feature,418
ofe_eco2,bench_loop_cycles,7
ofe_eco2,bench_track_start_ns,187301
ofe_eco2,cell_area_um2,2.55358e+06
ofe_eco2,core_area_um2,7.23474e+06
ofe_eco2,die_area_um2,7.47731e+06
ofe_eco2,excepted_endpoints,3182
ofe_eco2,exceptions,15
ofe_eco2,hold_slack_ns,0.05022
ofe_eco2,max_delays_ns,8.51
ofe_eco2,period_ns,8.51
ofe_eco2,power_mw,162.017
ofe_eco2,setup_slack_ns,0.005297
ofe_eco2,synth_cells,127372
ofe_eco2,timed_endpoints,122092
ofe_eco2,wire_length_um,8.98546e+06
