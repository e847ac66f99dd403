set db [ord::get_db]

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# PARTITION ROW
# A channel west of P0 too, where the ties of its unused west inputs stand.
lassign [master_size mtna_port] port_width port_height
set row_width [expr {8 * $port_width + 8 * $channel_width}]
set core_height [expr {$band_height + $port_height + $north_gap}]

# EAST BLOCK PACKING
# Ingress pairs over egress pairs, then four columns of link macros and register files at the east edge.
lassign [master_size fakeram_256x128] ingress_width ingress_height
lassign [master_size fakeram7_256x32] link_width link_height
lassign [master_size fakeregfile_128x64] context_width context_height
set pair_count 4
set pairs_width [expr {$pair_count * 2 * $ingress_width + $pair_count * $macro_channel}]
set columns_width [expr {2 * $link_width + 2 * $context_width + 5 * $macro_channel}]
set packing_width [expr {$pairs_width + $columns_width}]

# STRIP
# The strip is 4.5:1, so the partition height fixes the length and the east block takes what the row leaves.
set core_width [expr {ceil($aspect_ratio * ($core_height + 2 * $core_margin) / 0.432) * 0.432 - 2 * $core_margin}]
set east_width [expr {$core_width - $row_width - $channel_width}]
if {$east_width < $packing_width} {
  error [format "east block %.1f um is narrower than its macro packing %.1f um" $east_width $packing_width]
}

# UTILIZATION
# Top cells and macros over the core less the partition footprints.
set free_area [expr {$core_width * $core_height - 8 * $port_width * $port_height}]
set utilization [expr {($cell_area + $macro_area - 8 * $port_width * $port_height) / $free_area}]
puts [format "Top core %.3f x %.3f um: partition row %.3f, east block %.3f (packing %.1f), utilization %.1f%% for %.0f%%" \
  $core_width $core_height $row_width $east_width $packing_width [expr {100.0 * $utilization}] [expr {100.0 * $target_utilization}]]

set die_box [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]]
set core_box [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
