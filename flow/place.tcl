set input_db 6_stitch.odb
source $::env(LEVEL_DIR)/../load.tcl

# The root clock muxes stay as written: cloning or sizing one splits its clock tree.
set_dont_touch [get_cells -quiet *clock_mux.u_*]

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density -random_seed 1

# Partial blockages only steer global placement. The tap and end cells under them are fixed, which the
# legality check would count against the blockage, so they go before legalization.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0.0 && [$blockage getMaxDensity] < 100.0} {
    odb::dbBlockage_destroy $blockage
  }
}

# ELECTRICAL REPAIR
# Ports that a level wires straight to a partition pin keep the plain wire. The partition buffers its own
# pins, and no rows run over the partitions, so a buffer here would stand far from both ends.
foreach pattern $direct_ports {
  set_dont_touch [get_nets -quiet $pattern]
}
estimate_parasitics -placement
buffer_ports
# The scan inputs are held by case analysis in the functional constraints, and buffer_ports passes them over.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [[$bterm getNet] getName] -buffer_name scan_input -net_name scan_input
  }
}
# Later repairs would take these buffers out again, since no timing needs them.
set_dont_touch [get_cells -quiet scan_input*]
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H
# The scan enable, test mode and scan chain nets are constant under the functional case analysis, which
# hides their slew and load from the repair. Sign-off holds them to the limits in both modes.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement

# Legalization moves the long buffered nets (resets, band wires) after the first repair, so a second pass
# takes up what it lost.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement

# RESULTS
write_db $build/7_place.odb
write_def $build/7_place.def
estimate_parasitics -placement
report_wns
report_tns
