set input_db 10_eco.odb
# Port budgets count from the built tree, as the constraints find it.
set ::clock_tree_built 1
source $::env(LEVEL_DIR)/../load.tcl
set_propagated_clock [all_clocks]

# FILL
filler_placement $fill_cells
check_placement
global_connect

# RESULTS
write_db $build/11_fill.odb
write_def $build/11_fill.def
write_verilog $build/$::env(TOP).v
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/$::env(TOP).spef
report_wns
report_tns
report_worst_slack -min
