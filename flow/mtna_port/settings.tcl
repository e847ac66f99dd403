# OUTLINE
# The height sets a 4.5:1 strip with the partitions at 68% and the top at 62%.
set core_height 162.00              ;# 600 rows
set target_utilization 0.68
set width_step 0.432                ;# lines up sites and M5 tracks in every copy
set core_margin 0.0

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6

# GRID
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

# PINS
set pin_step 0.192                  ;# four M4 tracks, three M6 tracks
set pin_depth 0.4

# SCAN
set scan_chains 8

# PLACEMENT
set place_density 0.82
