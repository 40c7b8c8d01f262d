name,figure,value
spx-base,bench_cycles,26467
spx-base,bench_cycles_per_sample,4
spx-base,bench_cycles_per_spectrum,4096
spx-base,bench_lms_update_cycles,2
spx-base,bench_residual_latency_max_cycles,6
spx-base,bench_residual_latency_min_cycles,6
spx-base,cell_area_um2,415179
spx-base,core_area_um2,4.56636e+06
spx-base,die_area_um2,4.66311e+06
spx-base,excepted_endpoints,18
spx-base,exceptions,6
spx-base,hold_slack_ns,0.121061
spx-base,max_delays_ns,12.82
spx-base,period_ns,12.82
spx-base,power_mw,79.6523
spx-base,residual_latency_spread,0
spx-base,setup_slack_ns,1.32925
spx-base,synth_cells,35984
spx-base,timed_endpoints,25311
spx-base,wire_length_um,2.36374e+06
spx-eco,bench_cycles,26467
spx-eco,bench_cycles_per_sample,4
spx-eco,bench_cycles_per_spectrum,4096
spx-eco,bench_lms_update_cycles,2
spx-eco,bench_residual_latency_max_cycles,6
spx-eco,bench_residual_latency_min_cycles,6
spx-eco,cell_area_um2,416847
spx-eco,core_area_um2,4.56636e+06
spx-eco,die_area_um2,4.66311e+06
spx-eco,excepted_endpoints,18
spx-eco,exceptions,6
spx-eco,hold_slack_ns,0.137991
spx-eco,max_delays_ns,12.82
spx-eco,period_ns,12.82
spx-eco,power_mw,81.0332
spx-eco,residual_latency_spread,0
spx-eco,setup_slack_ns,1.16803
spx-eco,synth_cells,35984
spx-eco,timed_endpoints,25311
spx-eco,wire_length_um,2.36572e+06
spx-fast,bench_cycles,26467
spx-fast,bench_cycles_per_sample,4
spx-fast,bench_cycles_per_spectrum,4096
spx-fast,bench_lms_update_cycles,2
spx-fast,bench_residual_latency_max_cycles,6
spx-fast,bench_residual_latency_min_cycles,6
spx-fast,cell_area_um2,436893
spx-fast,core_area_um2,4.56636e+06
spx-fast,die_area_um2,4.66311e+06
spx-fast,excepted_endpoints,18
spx-fast,exceptions,6
spx-fast,hold_slack_ns,0.032801
spx-fast,max_delays_ns,10
spx-fast,period_ns,10
spx-fast,power_mw,93.7746
spx-fast,residual_latency_spread,0
spx-fast,setup_slack_ns,0.164553
spx-fast,synth_cells,43196
spx-fast,timed_endpoints,25339
spx-fast,wire_length_um,2.39209e+06
spx_compact,bench_cycles,26467
spx_compact,bench_cycles_per_sample,4
spx_compact,bench_cycles_per_spectrum,4096
spx_compact,bench_lms_update_cycles,2
spx_compact,bench_residual_latency_max_cycles,6
spx_compact,bench_residual_latency_min_cycles,6
spx_compact,cell_area_um2,415790
spx_compact,core_area_um2,3.3995e+06
spx_compact,die_area_um2,3.48322e+06
spx_compact,excepted_endpoints,18
spx_compact,exceptions,6
spx_compact,hold_slack_ns,0.095056
spx_compact,max_delays_ns,12.82
spx_compact,period_ns,12.82
spx_compact,power_mw,81.9535
spx_compact,residual_latency_spread,0
spx_compact,setup_slack_ns,0.270984
spx_compact,synth_cells,37769
spx_compact,timed_endpoints,25339
spx_compact,wire_length_um,2.36621e+06
