name,figure,value
lungfish_ura,bench_block_latency_max_cycles,9
lungfish_ura,bench_cycles,6615
lungfish_ura,bench_input_words_per_kcycle,1000
lungfish_ura,bench_short_segment_latency_max_cycles,10
lungfish_ura,bench_short_segment_words_per_kcycle,1000
lungfish_ura,cell_area_um2,590910
lungfish_ura,core_area_um2,5.57964e+06
lungfish_ura,die_area_um2,5.68009e+06
lungfish_ura,excepted_endpoints,6682
lungfish_ura,exceptions,12
lungfish_ura,hold_slack_ns,0.022968
lungfish_ura,max_delays_ns,33.333
lungfish_ura,period_ns,13.333
lungfish_ura,power_mw,92.7346
lungfish_ura,setup_slack_ns,1.90529
lungfish_ura,synth_cells,36346
lungfish_ura,timed_endpoints,54757
lungfish_ura,wire_length_um,2.74007e+06
lungfish_ura_64,bench_block_latency_max_cycles,9
lungfish_ura_64,bench_cycles,6622
lungfish_ura_64,bench_input_words_per_kcycle,1000
lungfish_ura_64,bench_short_segment_latency_max_cycles,10
lungfish_ura_64,bench_short_segment_words_per_kcycle,1000
lungfish_ura_64,cell_area_um2,716269
lungfish_ura_64,core_area_um2,5.79886e+06
lungfish_ura_64,die_area_um2,5.90102e+06
lungfish_ura_64,excepted_endpoints,2408
lungfish_ura_64,exceptions,13
lungfish_ura_64,hold_slack_ns,0.040061
lungfish_ura_64,max_delays_ns,33.333
lungfish_ura_64,period_ns,13.333
lungfish_ura_64,power_mw,63.6659
lungfish_ura_64,setup_slack_ns,1.09566
lungfish_ura_64,synth_cells,39356
lungfish_ura_64,timed_endpoints,66620
lungfish_ura_64,wire_length_um,3.39056e+06
lungfish_ura_64_eco,bench_block_latency_max_cycles,9
lungfish_ura_64_eco,bench_cycles,6622
lungfish_ura_64_eco,bench_input_words_per_kcycle,1000
lungfish_ura_64_eco,bench_short_segment_latency_max_cycles,10
lungfish_ura_64_eco,bench_short_segment_words_per_kcycle,1000
lungfish_ura_64_eco,cell_area_um2,713349
lungfish_ura_64_eco,core_area_um2,5.79886e+06
lungfish_ura_64_eco,die_area_um2,5.90102e+06
lungfish_ura_64_eco,excepted_endpoints,8566
lungfish_ura_64_eco,exceptions,13
lungfish_ura_64_eco,hold_slack_ns,0.044437
lungfish_ura_64_eco,max_delays_ns,33.333
lungfish_ura_64_eco,period_ns,13.333
lungfish_ura_64_eco,power_mw,62.6938
lungfish_ura_64_eco,setup_slack_ns,2.04058
lungfish_ura_64_eco,synth_cells,41077
lungfish_ura_64_eco,timed_endpoints,66211
lungfish_ura_64_eco,wire_length_um,3.44001e+06
lungfish_ura_90mhz,bench_block_latency_max_cycles,9
lungfish_ura_90mhz,bench_cycles,6695
lungfish_ura_90mhz,bench_input_words_per_kcycle,1000
lungfish_ura_90mhz,bench_short_segment_latency_max_cycles,10
lungfish_ura_90mhz,bench_short_segment_words_per_kcycle,1000
lungfish_ura_90mhz,cell_area_um2,593752
lungfish_ura_90mhz,core_area_um2,5.57964e+06
lungfish_ura_90mhz,die_area_um2,5.68009e+06
lungfish_ura_90mhz,excepted_endpoints,6778
lungfish_ura_90mhz,exceptions,12
lungfish_ura_90mhz,hold_slack_ns,0.034787
lungfish_ura_90mhz,max_delays_ns,31.111
lungfish_ura_90mhz,period_ns,11.111
lungfish_ura_90mhz,power_mw,105.395
lungfish_ura_90mhz,setup_slack_ns,0.466805
lungfish_ura_90mhz,synth_cells,37058
lungfish_ura_90mhz,timed_endpoints,54757
lungfish_ura_90mhz,wire_length_um,2.80242e+06
lungfish_ura_eco,bench_block_latency_max_cycles,9
lungfish_ura_eco,bench_cycles,6615
lungfish_ura_eco,bench_input_words_per_kcycle,1000
lungfish_ura_eco,bench_short_segment_latency_max_cycles,10
lungfish_ura_eco,bench_short_segment_words_per_kcycle,1000
lungfish_ura_eco,cell_area_um2,590938
lungfish_ura_eco,core_area_um2,5.57964e+06
lungfish_ura_eco,die_area_um2,5.68009e+06
lungfish_ura_eco,excepted_endpoints,6682
lungfish_ura_eco,exceptions,12
lungfish_ura_eco,hold_slack_ns,0.022968
lungfish_ura_eco,max_delays_ns,33.333
lungfish_ura_eco,period_ns,13.333
lungfish_ura_eco,power_mw,92.729
lungfish_ura_eco,setup_slack_ns,1.90529
lungfish_ura_eco,synth_cells,36309
lungfish_ura_eco,timed_endpoints,54757
lungfish_ura_eco,wire_length_um,2.74016e+06
lungfish_ura_low_power,bench_block_latency_max_cycles,9
lungfish_ura_low_power,bench_cycles,6615
lungfish_ura_low_power,bench_input_words_per_kcycle,1000
lungfish_ura_low_power,bench_short_segment_latency_max_cycles,10
lungfish_ura_low_power,bench_short_segment_words_per_kcycle,1000
lungfish_ura_low_power,cell_area_um2,584937
lungfish_ura_low_power,core_area_um2,5.57964e+06
lungfish_ura_low_power,die_area_um2,5.68009e+06
lungfish_ura_low_power,excepted_endpoints,6714
lungfish_ura_low_power,exceptions,12
lungfish_ura_low_power,hold_slack_ns,0.027503
lungfish_ura_low_power,max_delays_ns,33.333
lungfish_ura_low_power,period_ns,13.333
lungfish_ura_low_power,power_mw,57.3118
lungfish_ura_low_power,setup_slack_ns,1.93244
lungfish_ura_low_power,synth_cells,35029
lungfish_ura_low_power,timed_endpoints,54961
lungfish_ura_low_power,wire_length_um,2.75212e+06
