name,figure,value
laterite_trc,bench_burst_records_per_cycle,4.977
laterite_trc,bench_drain_lines_per_kcycle,1000
laterite_trc,cell_area_um2,5386.44
laterite_trc,core_area_um2,44288.6
laterite_trc,die_area_um2,154835
laterite_trc,excepted_endpoints,36
laterite_trc,exceptions,7
laterite_trc,hold_slack_ns,0.003806
laterite_trc,max_delays_ns,0.709
laterite_trc,period_ns,0.709
laterite_trc,power_mw,244.411
laterite_trc,setup_slack_ns,0
laterite_trc,synth_cells,24084
laterite_trc,timed_endpoints,46980
laterite_trc,wire_length_um,735876
laterite_trc_eco,bench_burst_records_per_cycle,4.977
laterite_trc_eco,bench_drain_lines_per_kcycle,1000
laterite_trc_eco,cell_area_um2,5409.73
laterite_trc_eco,core_area_um2,44288.6
laterite_trc_eco,die_area_um2,154835
laterite_trc_eco,excepted_endpoints,36
laterite_trc_eco,exceptions,7
laterite_trc_eco,hold_slack_ns,0.003446
laterite_trc_eco,max_delays_ns,0.709
laterite_trc_eco,period_ns,0.709
laterite_trc_eco,power_mw,244.439
laterite_trc_eco,setup_slack_ns,0
laterite_trc_eco,synth_cells,24340
laterite_trc_eco,timed_endpoints,46996
laterite_trc_eco,wire_length_um,741315
trc_capture,bench_burst_records_per_cycle,4.977
trc_capture,bench_drain_lines_per_kcycle,1000
trc_capture,cell_area_um2,9247.04
trc_capture,core_area_um2,22732.8
trc_capture,die_area_um2,24106.2
trc_capture,excepted_endpoints,0
trc_capture,exceptions,4
trc_capture,hold_slack_ns,0.012396
trc_capture,period_ns,0.709
trc_capture,power_mw,50.0425
trc_capture,setup_slack_ns,0.033913
trc_capture,synth_cells,62041
trc_capture,timed_endpoints,48450
trc_capture,wire_length_um,543898
