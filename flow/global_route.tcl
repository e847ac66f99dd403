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
# At a level with hardened blocks the repair buffers nearly every net against crosstalk that routing
# might add beside the blocks (98,000 buffers and 7% of area at the top), which no limit asks for. Such
# a level keeps the electrical repair of placement. As there, the scan and test nets are repaired with
# the functional case analysis lifted.
if {$repair_design_after_route} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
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
