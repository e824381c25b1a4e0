name,figure,value
sdeq,bench_cycles,4373
sdeq,bench_measure_end_ns,4597.97
sdeq,bench_measure_start_ns,153.974
sdeq,bench_symbols_per_cycle,1
sdeq,cell_area_um2,13382.6
sdeq,core_area_um2,24248
sdeq,die_area_um2,25923.8
sdeq,excepted_endpoints,9186
sdeq,exceptions,24
sdeq,hold_slack_ns,0.001631
sdeq,max_delays_ns,16.111
sdeq,period_ns,1.111
sdeq,power_mw,93.2196
sdeq,setup_slack_ns,3.9e-05
sdeq,synth_cells,100723
sdeq,throughput_msym_s,900.09
sdeq,timed_endpoints,18616
sdeq,wire_length_um,519242
