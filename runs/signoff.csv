name,figure,value
vmc_chip,bench_holdoff_cycles,0
vmc_chip,bench_idle_end_ns,147828
vmc_chip,bench_idle_start_ns,47828
vmc_chip,bench_mbist_core_cycles,5148
vmc_chip,bench_read_latency_port_cycles,9
vmc_chip,bench_stream_end_ns,222354
vmc_chip,bench_stream_start_ns,47828
vmc_chip,cell_area_um2,700291
vmc_chip,core_area_um2,2.95063e+06
vmc_chip,die_area_um2,5.76e+06
vmc_chip,excepted_endpoints,11075
vmc_chip,exceptions,30
vmc_chip,hold_slack_ns,0.041931
vmc_chip,max_delays_ns,78
vmc_chip,period_ns,8.333
vmc_chip,power_mw,31.9958
vmc_chip,setup_slack_ns,0.626849
vmc_chip,synth_cells,25808
vmc_chip,timed_endpoints,76026
vmc_chip,wire_length_um,2.31957e+06
