set input_db 3_scan.odb
source $::env(LEVEL_DIR)/../load.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc add_strap {grid layer strap} {
  add_pdn_stripe -grid $grid -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}

source $level_dir/grid.tcl
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/4_grid.odb
