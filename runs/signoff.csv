name,figure,value
fhc_slice,bench_prb_per_kcycle,166
fhc_slice,bench_sections_per_symbol,2184
fhc_slice,bench_td_samples_per_kcycle,888
fhc_slice,cell_area_um2,9122.82
fhc_slice,core_area_um2,59757.6
fhc_slice,die_area_um2,61901.4
fhc_slice,excepted_endpoints,576
fhc_slice,exceptions,14
fhc_slice,hold_slack_ns,0.008044
fhc_slice,max_delays_ns,1.12423
fhc_slice,period_ns,0.904224
fhc_slice,power_mw,55.2438
fhc_slice,setup_slack_ns,0.009003
fhc_slice,synth_cells,40988
fhc_slice,timed_endpoints,61720
fhc_slice,wire_length_um,910204
fhc_slice_eco1,bench_prb_per_kcycle,166
fhc_slice_eco1,bench_sections_per_symbol,2184
fhc_slice_eco1,bench_td_samples_per_kcycle,888
fhc_slice_eco1,cell_area_um2,8800.63
fhc_slice_eco1,core_area_um2,59180.5
fhc_slice_eco1,die_area_um2,61314
fhc_slice_eco1,excepted_endpoints,576
fhc_slice_eco1,exceptions,14
fhc_slice_eco1,hold_slack_ns,0.009721
fhc_slice_eco1,max_delays_ns,1.12423
fhc_slice_eco1,period_ns,0.904224
fhc_slice_eco1,power_mw,96.3712
fhc_slice_eco1,setup_slack_ns,0.007148
fhc_slice_eco1,synth_cells,37494
fhc_slice_eco1,timed_endpoints,58386
fhc_slice_eco1,wire_length_um,918734
fhc_slice_eco2,bench_prb_per_kcycle,166
fhc_slice_eco2,bench_sections_per_symbol,2184
fhc_slice_eco2,bench_td_samples_per_kcycle,888
fhc_slice_eco2,cell_area_um2,8810.43
fhc_slice_eco2,core_area_um2,59180.5
fhc_slice_eco2,die_area_um2,61314
fhc_slice_eco2,excepted_endpoints,576
fhc_slice_eco2,exceptions,14
fhc_slice_eco2,hold_slack_ns,0.006836
fhc_slice_eco2,max_delays_ns,1.12423
fhc_slice_eco2,period_ns,0.904224
fhc_slice_eco2,power_mw,55.0099
fhc_slice_eco2,setup_slack_ns,0.007148
fhc_slice_eco2,synth_cells,37428
fhc_slice_eco2,timed_endpoints,58416
fhc_slice_eco2,wire_length_um,918994
