name,figure,value
limpkin_svd,bench_cycles,31836
limpkin_svd,bench_refresh_cycles,1236
limpkin_svd,bench_steady_end_ns,26629.4
limpkin_svd,bench_steady_start_ns,14268.1
limpkin_svd,cell_area_um2,3647.83
limpkin_svd,core_area_um2,233437
limpkin_svd,die_area_um2,235600
limpkin_svd,excepted_endpoints,12
limpkin_svd,exceptions,4
limpkin_svd,hold_slack_ns,-0.02733
limpkin_svd,max_delays_ns,1.25
limpkin_svd,period_ns,1.25
limpkin_svd,power_mw,323.065
limpkin_svd,setup_slack_ns,-0.072427
limpkin_svd,synth_cells,7943
limpkin_svd,timed_endpoints,12073
limpkin_svd,wire_length_um,585581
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
