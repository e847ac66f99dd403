set core_width [expr {$cell_area / $target_utilization / $core_height}]

# The client pins set a floor while the partition is nearly empty.
set north_pins [llength [get_ports {port_rx_* rx_* tx_*}]]
set core_width [expr {max($core_width, $north_pins * $pin_step / 0.8)}]
set core_width [expr {ceil($core_width / $width_step) * $width_step}]
puts [format "Partition core %.3f x %.3f um at %.0f%% utilization" $core_width $core_height [expr {100.0 * $target_utilization}]]

set die_box [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]]
set core_box [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
