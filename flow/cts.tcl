set input_db 7_place.odb
set repair_corners {slow fast}
source $::env(LEVEL_DIR)/../load.tcl

# CLOCK TREES
# A level with a trunk script takes its partitions and SRAMs off the clock nets first.
set trunk_script $::env(LEVEL_DIR)/clock_trunk.tcl
set has_trunk [file exists $trunk_script]
if {$has_trunk} {
  source $trunk_script
  detach_clock_macros
}
set_routing_layers -signal $signal_layers -clock $clock_layers
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
  -sink_clustering_size $clock_cluster_size
set ::clock_tree_built 1
if {$has_trunk} {
  attach_clock_macros
  build_trunk core_clk u_core_clock_mux
  build_trunk tx_clk u_tx_clock_mux
  foreach port $trunk_ports {
    build_test_trunk $port u_core_clock_mux $test_trunk_muxes
  }
  detailed_placement
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  # Each root mux drives both its register tree and its trunk, and the mux's own size cannot change, so its
  # output had 66 ps of slew (run top_branch). One strong buffer beside it takes both loads. Long tree edges
  # get repeaters: one upper edge of the mtn0_rx_clk tree reached 104 ps.
  buffer_root_muxes $root_mux_buffer
  repair_clock_nets -max_wire_length $clock_max_wire_length
  detailed_placement
  estimate_parasitics -placement
  if {[info exists clock_slew_target]} {
    upsize_clock_drivers $clock_slew_target
    detailed_placement
    estimate_parasitics -placement
  }
  match_top_latency core_clk u_core_clock_mux $partition_core_insertion
  match_top_latency tx_clk u_tx_clock_mux $partition_tx_insertion
  foreach port $trunk_ports {
    match_test_trunk $port
  }
  detailed_placement
}

# The port budgets count from the built tree, so the constraints are read again before any repair.
read_constraints
set_propagated_clock [all_clocks]
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement

# RESULTS
write_db $build/8_cts.odb
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_wns
report_tns
report_worst_slack -min
