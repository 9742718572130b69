name,figure,value
svd_slice,bench_cycles,31836
svd_slice,bench_refresh_cycles,1236
svd_slice,bench_steady_end_ns,26629.4
svd_slice,bench_steady_start_ns,14268.1
svd_slice,cell_area_um2,23322.5
svd_slice,core_area_um2,49091
svd_slice,die_area_um2,50079.3
svd_slice,excepted_endpoints,0
svd_slice,exceptions,2
svd_slice,hold_slack_ns,-1.3097
svd_slice,period_ns,1.25
svd_slice,power_mw,75.7631
svd_slice,setup_slack_ns,-2.4856
svd_slice,synth_cells,131985
svd_slice,timed_endpoints,80958
svd_slice,wire_length_um,1.32693e+06
