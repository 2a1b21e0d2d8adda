name,figure,value
age_channel,bench_config_rate_permille,1000
age_channel,bench_crossing_rate_permille,721
age_channel,bench_fwd_latency_cycles,3
age_channel,bench_rate_permille,1000
age_channel,bench_recovered_rate_permille,1000
age_channel,cell_area_um2,4304.54
age_channel,core_area_um2,12181.7
age_channel,die_area_um2,12663.3
age_channel,excepted_endpoints,0
age_channel,exceptions,2
age_channel,hold_slack_ns,0.012346
age_channel,period_ns,0.941
age_channel,power_mw,67.7408
age_channel,setup_slack_ns,0.027131
age_channel,synth_cells,23231
age_channel,timed_endpoints,30136
age_channel,wire_length_um,223525
age_channel_eco,bench_config_rate_permille,1000
age_channel_eco,bench_crossing_rate_permille,948
age_channel_eco,bench_fwd_latency_cycles,3
age_channel_eco,bench_rate_permille,1000
age_channel_eco,bench_recovered_rate_permille,1000
age_channel_eco,cell_area_um2,4382.46
age_channel_eco,core_area_um2,12181.7
age_channel_eco,die_area_um2,12663.3
age_channel_eco,excepted_endpoints,0
age_channel_eco,exceptions,2
age_channel_eco,hold_slack_ns,0.009893
age_channel_eco,period_ns,0.941
age_channel_eco,power_mw,67.7747
age_channel_eco,setup_slack_ns,0.006987
age_channel_eco,synth_cells,24169
age_channel_eco,timed_endpoints,30406
age_channel_eco,wire_length_um,233540
age_channel_s64,bench_config_rate_permille,1000
age_channel_s64,bench_crossing_rate_permille,948
age_channel_s64,bench_fwd_latency_cycles,3
age_channel_s64,bench_rate_permille,1000
age_channel_s64,bench_recovered_rate_permille,1000
age_channel_s64,cell_area_um2,5964.28
age_channel_s64,core_area_um2,15423.4
age_channel_s64,die_area_um2,15964.7
age_channel_s64,excepted_endpoints,0
age_channel_s64,exceptions,2
age_channel_s64,hold_slack_ns,0.011008
age_channel_s64,period_ns,0.941
age_channel_s64,power_mw,70.0726
age_channel_s64,setup_slack_ns,0.021308
age_channel_s64,synth_cells,33224
age_channel_s64,timed_endpoints,39326
age_channel_s64,wire_length_um,327378
age_top,bench_config_rate_permille,1000
age_top,bench_crossing_rate_permille,721
age_top,bench_fwd_latency_cycles,3
age_top,bench_rate_permille,1000
age_top,bench_recovered_rate_permille,1000
age_top,cell_area_um2,6418.42
age_top,core_area_um2,141107
age_top,die_area_um2,142030
age_top,excepted_endpoints,0
age_top,exceptions,2
age_top,hold_slack_ns,0.009151
age_top,period_ns,0.941
age_top,power_mw,327.377
age_top,setup_slack_ns,0.060785
age_top,synth_cells,31086
age_top,timed_endpoints,50474
age_top,wire_length_um,631041
age_top_eco,bench_config_rate_permille,1000
age_top_eco,bench_crossing_rate_permille,948
age_top_eco,bench_fwd_latency_cycles,3
age_top_eco,bench_rate_permille,1000
age_top_eco,bench_recovered_rate_permille,1000
age_top_eco,cell_area_um2,7922.86
age_top_eco,core_area_um2,141107
age_top_eco,die_area_um2,142030
age_top_eco,excepted_endpoints,0
age_top_eco,exceptions,2
age_top_eco,hold_slack_ns,0.010767
age_top_eco,period_ns,0.941
age_top_eco,power_mw,332.964
age_top_eco,setup_slack_ns,0.035867
age_top_eco,synth_cells,38540
age_top_eco,timed_endpoints,60114
age_top_eco,wire_length_um,707527
age_top_s64,bench_config_rate_permille,1000
age_top_s64,bench_crossing_rate_permille,948
age_top_s64,bench_fwd_latency_cycles,3
age_top_s64,bench_rate_permille,1000
age_top_s64,bench_recovered_rate_permille,1000
age_top_s64,cell_area_um2,7827.9
age_top_s64,core_area_um2,173999
age_top_s64,die_area_um2,174938
age_top_s64,excepted_endpoints,0
age_top_s64,exceptions,2
age_top_s64,hold_slack_ns,0.009501
age_top_s64,period_ns,0.941
age_top_s64,power_mw,341.209
age_top_s64,setup_slack_ns,0.034114
age_top_s64,synth_cells,38540
age_top_s64,timed_endpoints,60114
age_top_s64,wire_length_um,699172
