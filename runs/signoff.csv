name,figure,value
aligner,bench_channel_latency_cycles,18
aligner,bench_channel_throughput_pct,100
aligner,bench_cycles,9998
aligner,bench_estimate_latency_cycles,70
aligner,cell_area_um2,1.0513e+06
aligner,core_area_um2,3.00726e+06
aligner,die_area_um2,3.1883e+06
aligner,excepted_endpoints,15674
aligner,exceptions,16
aligner,hold_slack_ns,0.008121
aligner,max_delays_ns,8.5
aligner,period_ns,8.5
aligner,power_mw,45.4756
aligner,setup_slack_ns,0.107874
aligner,synth_cells,115209
aligner,timed_endpoints,47374
aligner,wire_length_um,3.40797e+06
