source $::env(LEVEL_DIR)/../load.tcl

# DESIGN
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_verilog $build/1_synth.v
link_design $::env(TOP)
read_sdc $::env(SDC)
set_wire_values

# MEASURED AREA
# Flops are counted at the size of their scan twins, since the outline is set for the netlist after the swap.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> edge strength flavour]} {
    set master [$db findMaster SDF${edge}x${strength}_ASAP7_75t_$flavour]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Standard-cell area after the scan swap %.1f um2, macro and partition area %.1f um2" $cell_area $macro_area]

# OUTLINE
source $level_dir/outline.tcl
initialize_floorplan -site asap7sc7p5t -die_area $die_box -core_area $core_box
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACROS
source $level_dir/macros.tcl

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.0 -halo_width_y 1.0

# PINS
source $level_dir/pins.tcl

# BOUNDARY CELLS
if {[file exists $level_dir/boundary.tcl]} {
  source $level_dir/boundary.tcl
}

write_db $build/2_floorplan.odb
