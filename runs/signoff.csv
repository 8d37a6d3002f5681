name,figure,value
laterite_trc,bench_burst_records_per_cycle,4.977
laterite_trc,bench_drain_lines_per_kcycle,1000
laterite_trc,cell_area_um2,5614.85
laterite_trc,core_area_um2,44288.6
laterite_trc,die_area_um2,154835
laterite_trc,excepted_endpoints,36
laterite_trc,exceptions,7
laterite_trc,hold_slack_ns,0.008658
laterite_trc,max_delays_ns,0.709
laterite_trc,period_ns,0.709
laterite_trc,power_mw,249.613
laterite_trc,setup_slack_ns,0
laterite_trc,synth_cells,24340
laterite_trc,timed_endpoints,46996
laterite_trc,wire_length_um,751047
laterite_trc_eco,bench_burst_records_per_cycle,4.977
laterite_trc_eco,bench_drain_lines_per_kcycle,1000
laterite_trc_eco,cell_area_um2,5614.85
laterite_trc_eco,core_area_um2,44288.6
laterite_trc_eco,die_area_um2,154835
laterite_trc_eco,excepted_endpoints,36
laterite_trc_eco,exceptions,7
laterite_trc_eco,hold_slack_ns,0.007917
laterite_trc_eco,max_delays_ns,0.709
laterite_trc_eco,period_ns,0.709
laterite_trc_eco,power_mw,249.632
laterite_trc_eco,setup_slack_ns,0
laterite_trc_eco,synth_cells,24160
laterite_trc_eco,timed_endpoints,47000
laterite_trc_eco,wire_length_um,751325
trc_capture,bench_burst_records_per_cycle,4.977
trc_capture,bench_drain_lines_per_kcycle,1000
trc_capture,cell_area_um2,9321.39
trc_capture,core_area_um2,22732.8
trc_capture,die_area_um2,24106.2
trc_capture,excepted_endpoints,0
trc_capture,exceptions,4
trc_capture,hold_slack_ns,0.009369
trc_capture,period_ns,0.709
trc_capture,power_mw,51.1666
trc_capture,setup_slack_ns,0.023343
trc_capture,synth_cells,62041
trc_capture,timed_endpoints,48450
trc_capture,wire_length_um,543890
trc_capture_eco,bench_burst_records_per_cycle,4.977
trc_capture_eco,bench_drain_lines_per_kcycle,1000
trc_capture_eco,cell_area_um2,9321.39
trc_capture_eco,core_area_um2,22732.8
trc_capture_eco,die_area_um2,24106.2
trc_capture_eco,excepted_endpoints,0
trc_capture_eco,exceptions,4
trc_capture_eco,hold_slack_ns,0.009369
trc_capture_eco,period_ns,0.709
trc_capture_eco,power_mw,51.1703
trc_capture_eco,setup_slack_ns,0.023103
trc_capture_eco,synth_cells,61340
trc_capture_eco,timed_endpoints,48454
trc_capture_eco,wire_length_um,543951
