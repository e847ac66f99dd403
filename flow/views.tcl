source $::env(LEVEL_DIR)/../load.tcl
read_db $build/11_fill.odb

# VIEW CONSTRAINTS
# As for the placement views, the driving cells are left out, and test_clk is declared so that the top sees a clock.
set views_dir $build/views
set view_path $views_dir/views.$corner.sdc
set view_sdc [open $view_path w]
foreach path [concat $::env(SDC) $::env(SCAN_SDC)] {
  set source_sdc [open $path]
  while {[gets $source_sdc line] >= 0} {
    if {![regexp {^\s*set_driving_cell} $line]} {
      puts $view_sdc $line
    }
  }
  close $source_sdc
}
puts $view_sdc {create_clock -name test_clk -period 10000 [get_ports test_clk]}
close $view_sdc
set ::clock_tree_built 1
read_sdc $view_path
set_propagated_clock [all_clocks]

# PARASITICS
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# VIEWS
write_timing_model -library_name $::env(TOP)_$corner $views_dir/$::env(TOP).$corner.lib
if {$corner eq "slow"} {
  # Within 2 um of the edge the abstract keeps the real shapes, so that the top reaches each pin from
  # outside and its vias stay clear of our wires. With every layer closed over the whole block, the pins
  # lay inside the obstruction and the top's router shorted every wire that it brought to them.
  write_abstract_lef -bloat_factor 1 -edge_detail 2.0 $views_dir/$::env(TOP).lef
  write_spef $views_dir/$::env(TOP).spef
  write_verilog $views_dir/$::env(TOP).v
  write_sdc $views_dir/$::env(TOP).func.sdc
  set ::clock_tree_built 1
  read_sdc $::env(SHIFT_SDC)
  set_propagated_clock [all_clocks]
  write_sdc $views_dir/$::env(TOP).shift.sdc
}
report_worst_slack -max
report_worst_slack -min
