name,figure,value
laterite_trc,bench_burst_records_per_cycle,4.977
laterite_trc,bench_drain_lines_per_kcycle,1000
laterite_trc,cell_area_um2,5542.79
laterite_trc,core_area_um2,44288.6
laterite_trc,die_area_um2,154835
laterite_trc,excepted_endpoints,36
laterite_trc,exceptions,7
laterite_trc,hold_slack_ns,0.009348
laterite_trc,max_delays_ns,0.709
laterite_trc,period_ns,0.709
laterite_trc,power_mw,135.005
laterite_trc,setup_slack_ns,0
laterite_trc,synth_cells,24160
laterite_trc,timed_endpoints,47000
laterite_trc,wire_length_um,757250
trc_capture,bench_burst_records_per_cycle,4.977
trc_capture,bench_drain_lines_per_kcycle,1000
trc_capture,cell_area_um2,9582.21
trc_capture,core_area_um2,22732.8
trc_capture,die_area_um2,24106.2
trc_capture,excepted_endpoints,0
trc_capture,exceptions,4
trc_capture,hold_slack_ns,0.015631
trc_capture,period_ns,0.709
trc_capture,power_mw,22.6388
trc_capture,setup_slack_ns,0.035371
trc_capture,synth_cells,60882
trc_capture,timed_endpoints,48464
trc_capture,wire_length_um,562681
