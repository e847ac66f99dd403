# OUTLINE
# The partition origin and every macro sit where rows (0.27 um) and the M4 and M6 pin tracks (0.048 and
# 0.064 um) meet, so that block and macro pins lie on the top's tracks.
set band_height 8.64                ;# control band under the partitions, 32 rows
set macro_grid_y 2.16               ;# rows and M4 tracks meet every 2.16 um
set band_density 10.0               ;# percent of the band that placement may fill; at 30, about 2,300 cells, nearly all of the east block, stood in it beside P7 (run top_s17b)
set north_gap 1.08                  ;# client wires from the north pins down to the partitions
set north_gap_density 5.0           ;# percent of the north gap over the partitions that placement may fill beside the port buffers
set channel_width 2.16              ;# between partitions, a multiple of the site and the M5 pitch
set aspect_ratio 4.5
set target_utilization 0.62
set core_margin 0.0

# MACROS
set macro_channel 6.5               ;# logic channel that a macro's pin edge faces
set pin_channel_density 50.0        ;# percent of a pin channel between data macro pairs that global placement may fill
set macro_gap 1.08                  ;# between macros stacked in one column
set macro_halo 1.0
set bus_landing_width 22.0         ;# logic area between P7 and the first data macro pair
set lane_strip_width 25.0          ;# lane logic between the east macro columns and the lane pins

# ROUTING
# The partitions own M1 to M6 under their footprint; the top crosses them on M7, north to south only.
set signal_layers M2-M7
set route_bottom_layer M2
set route_top_layer M7
set clock_layers M4-M7

# GRID
set rail_width 0.018
set rail_pitch 0.54
set m7_strap {width 0.544 spacing 0.544 pitch 10.8 offset 2.0}
set m8_strap {width 1.6 spacing 1.6 pitch 10.8 offset 2.0}
# M9 at the M8 pitch: at twice that, the lane 0 deskew register files, midway between two M9 VDD straps,
# dropped 2.08% where the lane 1 column under a strap dropped 1.14% (run top_round2).
set m9_strap {width 1.6 spacing 1.6 pitch 10.8 offset 4.0}
set macro_m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 1.0}
set macro_m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 1.0}
set macro_m7_strap {width 0.544 spacing 0.544 pitch 5.4 offset 1.0}
set register_file_m5_strap {width 0.12 spacing 0.072 pitch 1.8 offset 0.6}
set register_file_m6_strap {width 0.288 spacing 0.096 pitch 2.7 offset 1.0}
set register_file_m7_strap {width 0.544 spacing 0.544 pitch 2.7 offset 0.5}

# PINS
set pin_step 0.192
set pin_depth 0.4

# PLACEMENT
set direct_ports {port*_rx_data* port*_rx_ctrl* port*_tx_data* port*_tx_ctrl* port*_rx_rst_n} ;# buffered at their pins
set reset_branch_ports {core_rst_n tx_rst_n apb_rst_n mtn0_rx_rst_n mtn1_rx_rst_n}
set trunk_ports {test_clk}           ;# left unbuffered until its trunk is built with the clock trees
set pinned_clock_ports {core_clk tx_clk} ;# their root muxes stand at the pins, beside test_clk's
set scan_input_repair 1            ;# chains start anywhere on the strip, far from the scan pins
set test_input_buffer 1            ;# test_mode runs to root muxes at both ends of the strip
set design_slew_margin 20          ;# percent; the scan enable tree reached 0.34 ns against 0.32 after routing at 0, and 0.3201 ns at 10 (run top_channel)
set place_density 0.80             ;# the repackers' third line stores need 0.73 of the free area; at 0.72 legalization threw cells up to 172 um out of the east block (run top_s21b)

# SCAN
set scan_chains 16
set scan_ports_after_global 1     ;# the own chains join their scan pins after global placement
set scan_apart_master mtna_port    ;# flops in the partitions' x span are chained apart from the east block's

# CLOCK TREE
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 30
set clock_cluster_size 24
set clock_slew_target 50             ;# ps at the placement estimate, for the 60 ps limit
set root_mux_buffer BUFx16f_ASAP7_75t_L
set clock_max_wire_length 100        ;# um between clock repeaters
set hold_margin 10
set eco_hold_margin 2                ;# ps, at the routed stage's own extraction
set eco_rounds 3
set eco_shift_rounds 2
# Sign-off's extraction read one shift hold path 10 ps worse than the flow's own (run top_channel).
set eco_shift_hold_margin 10
set eco_clock_slew_target 55         ;# ps at the routed extraction, for the 60 ps limit
set eco_clock_repeater_reach 30      ;# um from its one clock pin beyond which a BUFx24 repeater moves
set eco_insertion_target 640         ;# ps at the routed extraction, for core_clk's 650 ps across levels
# Sign-off's extraction read the functional setup 5.6 ps below the flow's (+4.8 against -0.77 ps, run top_s19f).
set eco_setup_target 10
set eco_held_slew_target 290         ;# ps with the case lifted, for the 0.32 ns limit of the scan enable tree
# In shift the tester's inputs get more hold margin than the rest: the lane inputs met hold by 10 ps at
# placement and missed by 13 ps at the fast corner in sign-off's extraction (run top_closure). Their
# functional budget is half of a 2.56 ns lane cycle, so the buffers cost no functional slack.
set shift_input_hold_margin 35
set routing_adjustment 0.25
set repair_design_after_route 0
set route_iterations 24

# TRUNKS
# The partitions' own insertion comes from the routed partition (run partition_closure).
set partition_core_insertion 190
set partition_tx_insertion 103
set trunk_node_buffer BUFx16f_ASAP7_75t_L
set trunk_leaf_buffer BUFx12f_ASAP7_75t_L
set trunk_delay_buffer BUFx4_ASAP7_75t_L
set trunk_row_y 4.05                ;# middle of the control band
set trunk_driver_offset 1.2         ;# leaf drivers sit just under the partition pins
set trunk_delay_limit 12
set trunk_repeater_step 60         ;# um between trunk repeaters
set sram_clock_buffer BUFx8_ASAP7_75t_L
set trunk_delay_step 20
# Delay buffers before each partition's test_clk pin until it sees the latency of its core_clk pin,
# which the core trunk reaches through the root mux (about 60 ps later at the slow corner, run top_closure).
set test_trunk_delay_limit 8
set test_trunk_muxes {u_mtn0_rx_clock_mux.u_select u_mtn1_rx_clock_mux.u_select u_apb_clock_mux.u_select}

# FILL
set fill_cells {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
