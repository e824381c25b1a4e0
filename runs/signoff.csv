name,figure,value
sdeq,bench_cycles,4373
sdeq,bench_measure_end_ns,4597.97
sdeq,bench_measure_start_ns,153.974
sdeq,bench_symbols_per_cycle,1
sdeq,cell_area_um2,13268.3
sdeq,core_area_um2,24248
sdeq,die_area_um2,25923.8
sdeq,excepted_endpoints,9366
sdeq,exceptions,24
sdeq,hold_slack_ns,0.001195
sdeq,max_delays_ns,16.111
sdeq,period_ns,1.111
sdeq,power_mw,87.3349
sdeq,setup_slack_ns,0.003023
sdeq,synth_cells,101496
sdeq,throughput_msym_s,900.09
sdeq,timed_endpoints,18958
sdeq,wire_length_um,505979
sdeq_eco,bench_cycles,4391
sdeq_eco,bench_measure_end_ns,4617.97
sdeq_eco,bench_measure_start_ns,173.972
sdeq_eco,bench_symbols_per_cycle,1
sdeq_eco,cell_area_um2,13637.5
sdeq_eco,core_area_um2,24248
sdeq_eco,die_area_um2,25923.8
sdeq_eco,excepted_endpoints,9372
sdeq_eco,exceptions,24
sdeq_eco,hold_slack_ns,0.001183
sdeq_eco,max_delays_ns,16.111
sdeq_eco,period_ns,1.111
sdeq_eco,power_mw,88.4339
sdeq_eco,setup_slack_ns,0.003032
sdeq_eco,synth_cells,98912
sdeq_eco,throughput_msym_s,900.09
sdeq_eco,timed_endpoints,19238
sdeq_eco,wire_length_um,559819
