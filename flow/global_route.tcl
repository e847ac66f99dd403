set input_db 8_shift_hold.odb
set repair_corners {slow fast}
# Port budgets count from the built tree, as the constraints find it.
set ::clock_tree_built 1
source $::env(LEVEL_DIR)/../load.tcl
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_iterations 50 -congestion_report_file $build/reports/congestion.rpt -allow_congestion

# TIMING REPAIR
estimate_parasitics -global_routing
# The scan enable and test mode trees are constant under the functional case analysis, which hides their
# slew from the repair. Sign-off still holds them to the limit, so they are repaired with the case lifted.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt

# RESULTS
write_db $build/9_global_route.odb
estimate_parasitics -global_routing
report_clock_latency
report_wns
report_tns
report_worst_slack -min
