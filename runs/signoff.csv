name,figure,value
rtf_partition,bench_build_cycles,8524
rtf_partition,bench_probe_latency_cycles,14
rtf_partition,bench_probe_rate,1
rtf_partition,bench_virus_end_ns,10145.7
rtf_partition,bench_virus_start_ns,9625.65
rtf_partition,cell_area_um2,3678.36
rtf_partition,core_area_um2,17342
rtf_partition,die_area_um2,17915.9
rtf_partition,excepted_endpoints,0
rtf_partition,exceptions,6
rtf_partition,hold_slack_ns,0.005792
rtf_partition,period_ns,0.8889
rtf_partition,power_mw,41.6927
rtf_partition,setup_slack_ns,0.040101
rtf_partition,synth_cells,20614
rtf_partition,timed_endpoints,30396
rtf_partition,wire_length_um,209221
