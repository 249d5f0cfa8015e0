name,figure,value
iqcal,bench_latency_cycles,8
iqcal,bench_stream_cycles,8583
iqcal,bench_stream_samples,8583
iqcal,cell_area_um2,558598
iqcal,core_area_um2,1.71636e+06
iqcal,die_area_um2,1.79507e+06
iqcal,excepted_endpoints,660
iqcal,exceptions,12
iqcal,hold_slack_ns,0.040072
iqcal,max_delays_ns,6.51
iqcal,period_ns,6.51
iqcal,power_mw,12.5333
iqcal,setup_slack_ns,0.194837
iqcal,stream_throughput,1
iqcal,synth_cells,33204
iqcal,timed_endpoints,18630
iqcal,wire_length_um,2.08359e+06
iqcal_eco,bench_latency_cycles,8
iqcal_eco,bench_stream_cycles,8583
iqcal_eco,bench_stream_samples,8583
iqcal_eco,cell_area_um2,558598
iqcal_eco,core_area_um2,1.71636e+06
iqcal_eco,die_area_um2,1.79507e+06
iqcal_eco,excepted_endpoints,674
iqcal_eco,exceptions,12
iqcal_eco,hold_slack_ns,0.040124
iqcal_eco,max_delays_ns,6.51
iqcal_eco,period_ns,6.51
iqcal_eco,power_mw,12.5341
iqcal_eco,setup_slack_ns,0.140032
iqcal_eco,stream_throughput,1
iqcal_eco,synth_cells,32570
iqcal_eco,timed_endpoints,18630
iqcal_eco,wire_length_um,2.08721e+06
iqcal_release_1_7,bench_latency_cycles,8
iqcal_release_1_7,bench_stream_cycles,8383
iqcal_release_1_7,bench_stream_samples,8383
iqcal_release_1_7,cell_area_um2,524449
iqcal_release_1_7,core_area_um2,1.71636e+06
iqcal_release_1_7,die_area_um2,1.79507e+06
iqcal_release_1_7,excepted_endpoints,656
iqcal_release_1_7,exceptions,12
iqcal_release_1_7,hold_slack_ns,0.066836
iqcal_release_1_7,max_delays_ns,8.138
iqcal_release_1_7,period_ns,8.138
iqcal_release_1_7,power_mw,9.69489
iqcal_release_1_7,setup_slack_ns,1.5303
iqcal_release_1_7,stream_throughput,1
iqcal_release_1_7,synth_cells,31098
iqcal_release_1_7,timed_endpoints,18626
iqcal_release_1_7,wire_length_um,2.01077e+06
iqcal_reset_eco,bench_latency_cycles,8
iqcal_reset_eco,bench_stream_cycles,8583
iqcal_reset_eco,bench_stream_samples,8583
iqcal_reset_eco,cell_area_um2,558598
iqcal_reset_eco,core_area_um2,1.71636e+06
iqcal_reset_eco,die_area_um2,1.79507e+06
iqcal_reset_eco,excepted_endpoints,670
iqcal_reset_eco,exceptions,12
iqcal_reset_eco,hold_slack_ns,0.040123
iqcal_reset_eco,max_delays_ns,6.51
iqcal_reset_eco,period_ns,6.51
iqcal_reset_eco,power_mw,12.5341
iqcal_reset_eco,setup_slack_ns,0.140085
iqcal_reset_eco,stream_throughput,1
iqcal_reset_eco,synth_cells,32522
iqcal_reset_eco,timed_endpoints,18626
iqcal_reset_eco,wire_length_um,2.08734e+06
