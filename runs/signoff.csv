name,figure,value
vmc_chip,bench_holdoff_cycles,0
vmc_chip,bench_idle_end_ns,147828
vmc_chip,bench_idle_start_ns,47828
vmc_chip,bench_mbist_core_cycles,5148
vmc_chip,bench_read_latency_port_cycles,9
vmc_chip,bench_stream_end_ns,222354
vmc_chip,bench_stream_start_ns,47828
vmc_chip,cell_area_um2,710548
vmc_chip,core_area_um2,2.95145e+06
vmc_chip,die_area_um2,5.6574e+06
vmc_chip,excepted_endpoints,11113
vmc_chip,exceptions,30
vmc_chip,hold_slack_ns,0.051647
vmc_chip,max_delays_ns,78
vmc_chip,period_ns,8.333
vmc_chip,power_mw,32.3282
vmc_chip,setup_slack_ns,0.376839
vmc_chip,synth_cells,26141
vmc_chip,timed_endpoints,76366
vmc_chip,wire_length_um,2.35278e+06
