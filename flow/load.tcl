set build $::env(BUILD)
set level_dir $::env(LEVEL_DIR)

source $level_dir/settings.tcl

set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
# Stages that repair hold load the fast corner beside the slow one, since hold is signed off at both.
if {[info exists repair_corners]} {
  define_corners {*}$repair_corners
  foreach name $repair_corners {
    foreach lib $::env([string toupper $name]_LIBS) {
      read_liberty -corner $name $lib
    }
  }
} else {
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty $lib
  }
}
set_dont_use $::env(PLACE_DONT_USE_CELLS)

proc set_wire_values {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  # The platform estimates clock wires on a thin layer; clock trees are routed on M5.
  set_wire_rc -clock -layer M5
}

# The lockup latches' bounds are read once the chains are stitched, since they name the latches.
# A stage that sets mode to shift reads the shift constraints alone.
proc read_constraints {} {
  if {[info exists ::mode] && $::mode eq "shift"} {
    read_sdc $::env(SHIFT_SDC)
    return
  }
  read_sdc $::env(SDC)
  if {[llength [get_cells -quiet scan_lockup_*]] > 0} {
    foreach sdc $::env(SCAN_SDC) {
      read_sdc $sdc
    }
  }
}

if {[info exists input_db]} {
  read_db $build/$input_db
  read_constraints
  set_wire_values
}
