name,figure,value
vmc_chip,bench_holdoff_cycles,0
vmc_chip,bench_idle_end_ns,147828
vmc_chip,bench_idle_start_ns,47828
vmc_chip,bench_mbist_core_cycles,5151
vmc_chip,bench_read_latency_port_cycles,9
vmc_chip,bench_stream_end_ns,222354
vmc_chip,bench_stream_start_ns,47828
vmc_chip,cell_area_um2,721690
vmc_chip,core_area_um2,2.95145e+06
vmc_chip,die_area_um2,5.6574e+06
vmc_chip,excepted_endpoints,10994
vmc_chip,exceptions,30
vmc_chip,hold_slack_ns,0.050992
vmc_chip,max_delays_ns,78
vmc_chip,period_ns,8.333
vmc_chip,power_mw,31.8342
vmc_chip,setup_slack_ns,0.486645
vmc_chip,synth_cells,26879
vmc_chip,timed_endpoints,76208
vmc_chip,wire_length_um,2.4569e+06
vmc_chip-1_1,bench_holdoff_cycles,0
vmc_chip-1_1,bench_idle_end_ns,147828
vmc_chip-1_1,bench_idle_start_ns,47828
vmc_chip-1_1,bench_mbist_core_cycles,5148
vmc_chip-1_1,bench_read_latency_port_cycles,9
vmc_chip-1_1,bench_stream_end_ns,222354
vmc_chip-1_1,bench_stream_start_ns,47828
vmc_chip-1_1,cell_area_um2,710764
vmc_chip-1_1,core_area_um2,2.95145e+06
vmc_chip-1_1,die_area_um2,5.6574e+06
vmc_chip-1_1,excepted_endpoints,11113
vmc_chip-1_1,exceptions,30
vmc_chip-1_1,hold_slack_ns,0.05193
vmc_chip-1_1,max_delays_ns,78
vmc_chip-1_1,period_ns,8.333
vmc_chip-1_1,power_mw,32.3294
vmc_chip-1_1,setup_slack_ns,0.368341
vmc_chip-1_1,synth_cells,26301
vmc_chip-1_1,timed_endpoints,76366
vmc_chip-1_1,wire_length_um,2.35604e+06
