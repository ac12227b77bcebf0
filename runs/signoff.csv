name,figure,value
rfc_slice,bench_cycles,9501
rfc_slice,bench_samples_per_cycle,32
rfc_slice,cell_area_um2,4973.54
rfc_slice,core_area_um2,12278
rfc_slice,die_area_um2,12768.8
rfc_slice,excepted_endpoints,0
rfc_slice,exceptions,4
rfc_slice,hold_slack_ns,0.010705
rfc_slice,period_ns,1
rfc_slice,power_mw,18.4103
rfc_slice,setup_slack_ns,0.034591
rfc_slice,synth_cells,24191
rfc_slice,timed_endpoints,29658
rfc_slice,wire_length_um,228479
rfc_top,bench_cycles,9505
rfc_top,bench_samples_per_cycle,32
rfc_top,cell_area_um2,14385.7
rfc_top,core_area_um2,143295
rfc_top,die_area_um2,143295
rfc_top,excepted_endpoints,662
rfc_top,exceptions,19
rfc_top,hold_slack_ns,0.0053
rfc_top,max_delays_ns,1
rfc_top,period_ns,1
rfc_top,power_mw,195.523
rfc_top,setup_slack_ns,0.007963
rfc_top,synth_cells,47180
rfc_top,timed_endpoints,110805
rfc_top,wire_length_um,1.88144e+06
