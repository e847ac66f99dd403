set build $::env(BUILD)
set level_dir $::env(LEVEL_DIR)

source $level_dir/settings.tcl

set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
foreach lib [expr {$corner eq "fast" ? $::env(FAST_LIBS) : $::env(SLOW_LIBS)}] {
  read_liberty $lib
}
set_dont_use $::env(PLACE_DONT_USE_CELLS)

proc set_wire_values {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  # The platform estimates clock wires on a thin layer; clock trees are routed on M5.
  set_wire_rc -clock -layer M5
}

if {[info exists input_db]} {
  read_db $build/$input_db
  read_sdc $::env(SDC)
  set_wire_values
}
