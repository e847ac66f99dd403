set db [ord::get_db]

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# PARTITION ROW
lassign [master_size mtna_port] port_width port_height
set row_width [expr {8 * $port_width + 7 * $channel_width}]
set core_height [expr {$band_height + $port_height + $north_gap}]

# EAST BLOCK PACKING
# Ingress pairs over egress pairs, then four columns of link macros and register files at the east edge.
lassign [master_size fakeram_256x128] ingress_width ingress_height
lassign [master_size fakeram7_256x32] link_width link_height
lassign [master_size fakeregfile_128x64] context_width context_height
set pair_count 4
set pairs_width [expr {$pair_count * 2 * $ingress_width + $pair_count * $macro_channel}]
set columns_width [expr {2 * $link_width + 2 * $context_width + 5 * $macro_channel}]
set packing_width [expr {$channel_width + $pairs_width + $columns_width}]

# UTILIZATION
# Top cells and macros over the core less the partition footprints.
set free_area_needed [expr {($cell_area + $macro_area - 8 * $port_width * $port_height) / $target_utilization}]
set area_width [expr {($free_area_needed - $band_height * $row_width) / $core_height}]
set east_width [expr {max($packing_width, $area_width)}]
set east_width [expr {ceil($east_width / 0.432) * 0.432}]
set core_width [expr {$row_width + $channel_width + $east_width}]
puts [format "Top core %.3f x %.3f um: partition row %.3f, east block %.3f (packing %.1f, area %.1f)" \
  $core_width $core_height $row_width $east_width $packing_width $area_width]

set die_box [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]]
set core_box [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
