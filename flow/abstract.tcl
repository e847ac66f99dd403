source $::env(LEVEL_DIR)/../load.tcl
read_db $build/7_place.odb

# VIEW CONSTRAINTS
# The views are timed without the driving cells, which would count into every arc of a clock port. test_clk is
# declared too, so that the top sees its pin as a clock and not as an input that ends no path.
set abstract_dir $build/abstract
set view_path $abstract_dir/views.$corner.sdc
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
read_sdc $view_path
set_wire_values
estimate_parasitics -placement

# VIEWS
write_timing_model -library_name $::env(TOP)_$corner $abstract_dir/$::env(TOP).$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$::env(TOP).lef
}
