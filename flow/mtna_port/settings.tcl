# OUTLINE
# The height sets a 4.5:1 strip with the partitions at 68% and the top at 62%.
set core_height 162.00              ;# 600 rows
set target_utilization 0.68
set width_step 0.432                ;# lines up sites and M5 tracks in every copy
set core_margin 0.0

# ROUTING
set signal_layers M2-M6
set route_bottom_layer M2
set route_top_layer M6
set clock_layers M4-M6

# GRID
set rail_width 0.018
set rail_pitch 0.54
# The first M5 strap stands clear of the west edge, because its via stack next to the M4 bus pins breaks
# their end-of-line rule. M5 straps every 2.7 um keep the M1 rails short enough for the partition's
# share of the drop (0.5%); at 5.4 um the drop was 0.51%.
set m5_strap {width 0.12 spacing 0.072 pitch 2.7 offset 1.35}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

# PINS
set pin_step 0.192                  ;# four M4 tracks, three M6 tracks
set pin_depth 0.4
set corner_clearance 0.8            ;# a pin nearer a corner is reached from outside the die

# SCAN
set scan_chains 8

# PLACEMENT
set direct_ports {}
set reset_branch_ports {}
set trunk_ports {}
set scan_input_repair 0
set test_input_buffer 0
set test_clock_buffer BUFx12f_ASAP7_75t_L
set design_slew_margin 0
set place_density 0.82

# CLOCK TREE
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 30
set clock_cluster_size 24
set hold_margin 10
set eco_hold_margin 2                ;# ps, at the routed stage's own extraction
set eco_rounds 3
set routing_adjustment 0.25
set repair_design_after_route 1
set route_iterations 64

# FILL
# Every threshold flavour needs its own fillers, since the implant layers differ.
set fill_cells {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
