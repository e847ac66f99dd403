set input_db 7_place.odb
source $::env(LEVEL_DIR)/../load.tcl

# CLOCK TREES
set_routing_layers -signal $signal_layers -clock $clock_layers
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
  -sink_clustering_size $clock_cluster_size

# The port budgets count from the built tree, so the constraints are read again before any repair.
set ::clock_tree_built 1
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
