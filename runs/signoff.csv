name,figure,value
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
