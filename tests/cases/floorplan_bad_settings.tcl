set target_utilization 0.68
set signal_layers M2-M7
set clock_layers M4-M6
set scan_chains 1
