name,figure,value
fhc_slice,bench_prb_per_kcycle,166
fhc_slice,bench_td_samples_per_kcycle,888
fhc_slice,cell_area_um2,7879.37
fhc_slice,core_area_um2,58714.3
fhc_slice,die_area_um2,60839.5
fhc_slice,excepted_endpoints,576
fhc_slice,exceptions,14
fhc_slice,hold_slack_ns,0.006877
fhc_slice,max_delays_ns,1.12423
fhc_slice,period_ns,0.904224
fhc_slice,power_mw,94.594
fhc_slice,setup_slack_ns,0.003012
fhc_slice,synth_cells,33778
fhc_slice,timed_endpoints,52912
fhc_slice,wire_length_um,821992
