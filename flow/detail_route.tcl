set input_db 9_global_route.odb
# Port budgets count from the built tree, as the constraints find it.
set ::clock_tree_built 1
source $::env(LEVEL_DIR)/../load.tcl
set_propagated_clock [all_clocks]

# DETAILED ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $::env(THREADS)
detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -save_guide_updates -verbose 1 \
  -droute_end_iter $route_iterations

# RESULTS
write_db $build/10_detail_route.odb
check_wiring
