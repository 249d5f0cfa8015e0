name,figure,value
iqcal,bench_latency_cycles,8
iqcal,bench_stream_cycles,8383
iqcal,bench_stream_samples,8383
iqcal,cell_area_um2,530133
iqcal,core_area_um2,1.71636e+06
iqcal,die_area_um2,1.79507e+06
iqcal,excepted_endpoints,658
iqcal,exceptions,12
iqcal,hold_slack_ns,0.036011
iqcal,max_delays_ns,8.138
iqcal,period_ns,8.138
iqcal,power_mw,19.0093
iqcal,setup_slack_ns,1.10424
iqcal,stream_throughput,1
iqcal,synth_cells,31390
iqcal,timed_endpoints,18586
iqcal,wire_length_um,1.97433e+06
iqcal_eco,bench_latency_cycles,8
iqcal_eco,bench_stream_cycles,8383
iqcal_eco,bench_stream_samples,8383
iqcal_eco,cell_area_um2,531124
iqcal_eco,core_area_um2,1.71636e+06
iqcal_eco,die_area_um2,1.79507e+06
iqcal_eco,excepted_endpoints,660
iqcal_eco,exceptions,12
iqcal_eco,hold_slack_ns,0.062688
iqcal_eco,max_delays_ns,8.138
iqcal_eco,period_ns,8.138
iqcal_eco,power_mw,19.097
iqcal_eco,setup_slack_ns,1.05638
iqcal_eco,stream_throughput,1
iqcal_eco,synth_cells,31376
iqcal_eco,timed_endpoints,18598
iqcal_eco,wire_length_um,1.98083e+06
