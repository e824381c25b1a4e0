name,figure,value
sdeq,bench_cycles,4373
sdeq,bench_measure_end_ns,4597.97
sdeq,bench_measure_start_ns,153.974
sdeq,bench_symbols_per_cycle,1
sdeq,cell_area_um2,13475.5
sdeq,core_area_um2,24248
sdeq,die_area_um2,25923.8
sdeq,excepted_endpoints,9324
sdeq,exceptions,24
sdeq,hold_slack_ns,0.003369
sdeq,max_delays_ns,16.111
sdeq,period_ns,1.111
sdeq,power_mw,92.4003
sdeq,setup_slack_ns,0.003139
sdeq,synth_cells,101264
sdeq,throughput_msym_s,900.09
sdeq,timed_endpoints,18888
sdeq,wire_length_um,505918
