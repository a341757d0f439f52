name,figure,value
sf_slice,bench_lookup_latency_cycles,6
sf_slice,bench_lookup_rate_pct,100
sf_slice,bench_one_bank_lookup_rate_pct,56.44
sf_slice,cell_area_um2,11844.7
sf_slice,core_area_um2,70068.9
sf_slice,die_area_um2,72954.1
sf_slice,excepted_endpoints,360
sf_slice,exceptions,7
sf_slice,hold_slack_ns,-0.019725
sf_slice,max_delays_ns,0.943
sf_slice,period_ns,0.943
sf_slice,power_mw,121.474
sf_slice,setup_slack_ns,2.3e-05
sf_slice,synth_cells,64486
sf_slice,timed_endpoints,60725
sf_slice,wire_length_um,1.15028e+06
sf_slice_eco,bench_lookup_latency_cycles,6
sf_slice_eco,bench_lookup_rate_pct,100
sf_slice_eco,bench_one_bank_lookup_rate_pct,56.44
sf_slice_eco,cell_area_um2,11880.1
sf_slice_eco,core_area_um2,70068.9
sf_slice_eco,die_area_um2,72954.1
sf_slice_eco,excepted_endpoints,360
sf_slice_eco,exceptions,7
sf_slice_eco,hold_slack_ns,-0.017208
sf_slice_eco,max_delays_ns,0.943
sf_slice_eco,period_ns,0.943
sf_slice_eco,power_mw,121.577
sf_slice_eco,setup_slack_ns,-0.004191
sf_slice_eco,synth_cells,78301
sf_slice_eco,timed_endpoints,60725
sf_slice_eco,wire_length_um,1.17447e+06
