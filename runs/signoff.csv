name,figure,value
iqcal,bench_latency_cycles,8
iqcal,bench_stream_cycles,8383
iqcal,bench_stream_samples,8383
iqcal,cell_area_um2,524449
iqcal,core_area_um2,1.71636e+06
iqcal,die_area_um2,1.79507e+06
iqcal,excepted_endpoints,660
iqcal,exceptions,12
iqcal,hold_slack_ns,0.065423
iqcal,max_delays_ns,8.138
iqcal,period_ns,8.138
iqcal,power_mw,9.69486
iqcal,setup_slack_ns,1.5303
iqcal,stream_throughput,1
iqcal,synth_cells,30898
iqcal,timed_endpoints,18630
iqcal,wire_length_um,2.01076e+06
