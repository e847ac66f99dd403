source $::env(LEVEL_DIR)/../load.tcl
read_db $build/7_place.odb

# The views are timed without the driving cell on the clock ports, which would count into every arc.
set abstract_dir $build/abstract
set source_sdc [open $::env(SDC)]
set view_sdc [open $abstract_dir/views.sdc w]
while {[gets $source_sdc line] >= 0} {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $view_sdc $line
  }
}
close $source_sdc
close $view_sdc
read_sdc $abstract_dir/views.sdc
set_wire_values
estimate_parasitics -placement

write_timing_model -library_name $::env(TOP)_$corner $abstract_dir/$::env(TOP).$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$::env(TOP).lef
}
