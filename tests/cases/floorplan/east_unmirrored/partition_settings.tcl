# Partition settings for the same floorplan

set core_utilization 0.62
set signal_layers M2-M6
set clock_layers M4-M6
set scan_chain_count 1
