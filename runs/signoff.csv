name,figure,value
rtf_partition,bench_build_cycles,8524
rtf_partition,bench_probe_latency_cycles,14
rtf_partition,bench_probe_rate,1
rtf_partition,bench_virus_end_ns,10145.7
rtf_partition,bench_virus_start_ns,9625.65
rtf_partition,cell_area_um2,3692.91
rtf_partition,core_area_um2,17342
rtf_partition,die_area_um2,17915.9
rtf_partition,excepted_endpoints,0
rtf_partition,exceptions,4
rtf_partition,hold_slack_ns,0.007938
rtf_partition,period_ns,0.8889
rtf_partition,power_mw,42.1187
rtf_partition,setup_slack_ns,0.124744
rtf_partition,synth_cells,20938
rtf_partition,timed_endpoints,35163
rtf_partition,wire_length_um,208159
rtf_partition_1250,bench_build_cycles,8524
rtf_partition_1250,bench_probe_latency_cycles,14
rtf_partition_1250,bench_probe_rate,1
rtf_partition_1250,bench_virus_end_ns,9130
rtf_partition_1250,bench_virus_start_ns,8662
rtf_partition_1250,cell_area_um2,3692.91
rtf_partition_1250,core_area_um2,17342
rtf_partition_1250,die_area_um2,17915.9
rtf_partition_1250,excepted_endpoints,0
rtf_partition_1250,exceptions,4
rtf_partition_1250,hold_slack_ns,0.007938
rtf_partition_1250,period_ns,0.8
rtf_partition_1250,power_mw,46.6882
rtf_partition_1250,setup_slack_ns,0.047173
rtf_partition_1250,synth_cells,20938
rtf_partition_1250,timed_endpoints,35163
rtf_partition_1250,wire_length_um,208159
rtf_top,bench_build_cycles,8534
rtf_top,bench_probe_latency_cycles,21
rtf_top,bench_probe_rate,1
rtf_top,bench_virus_end_ns,10172.4
rtf_top,bench_virus_start_ns,9658.54
rtf_top,cell_area_um2,4495.12
rtf_top,core_area_um2,179721
rtf_top,die_area_um2,181672
rtf_top,excepted_endpoints,592
rtf_top,exceptions,6
rtf_top,hold_slack_ns,0.007823
rtf_top,period_ns,0.8889
rtf_top,power_mw,355.029
rtf_top,setup_slack_ns,0.110205
rtf_top,synth_cells,17484
rtf_top,timed_endpoints,54455
rtf_top,wire_length_um,736051
rtf_top_1250,bench_build_cycles,8534
rtf_top_1250,bench_probe_latency_cycles,21
rtf_top_1250,bench_probe_rate,1
rtf_top_1250,bench_virus_end_ns,9154
rtf_top_1250,bench_virus_start_ns,8691.6
rtf_top_1250,cell_area_um2,4495.12
rtf_top_1250,core_area_um2,179721
rtf_top_1250,die_area_um2,181672
rtf_top_1250,excepted_endpoints,592
rtf_top_1250,exceptions,6
rtf_top_1250,hold_slack_ns,0.007823
rtf_top_1250,period_ns,0.8
rtf_top_1250,power_mw,393.583
rtf_top_1250,setup_slack_ns,0.021305
rtf_top_1250,synth_cells,17484
rtf_top_1250,timed_endpoints,54455
rtf_top_1250,wire_length_um,736051
rtf_top_eco,bench_build_cycles,8534
rtf_top_eco,bench_probe_latency_cycles,21
rtf_top_eco,bench_probe_rate,1
rtf_top_eco,bench_virus_end_ns,10172.4
rtf_top_eco,bench_virus_start_ns,9658.54
rtf_top_eco,cell_area_um2,4391.89
rtf_top_eco,core_area_um2,179721
rtf_top_eco,die_area_um2,181672
rtf_top_eco,excepted_endpoints,592
rtf_top_eco,exceptions,8
rtf_top_eco,hold_slack_ns,0.004914
rtf_top_eco,period_ns,0.8889
rtf_top_eco,power_mw,351.969
rtf_top_eco,setup_slack_ns,0.044968
rtf_top_eco,synth_cells,17482
rtf_top_eco,timed_endpoints,47852
rtf_top_eco,wire_length_um,733745
