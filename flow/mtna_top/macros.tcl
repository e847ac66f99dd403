set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

# Lower-left corner in microns, snapped to the site grid and to the grid where rows and pin tracks meet,
# then fixed. x is rounded up, because the macro widths are no multiple of the site and a pair partner would
# overlap otherwise. y is rounded down, so that a column stacked downwards keeps its gaps. The result is
# the y that was taken.
proc fix_macro {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {round(ceil($x / 0.054 - 1e-6) * 0.054 * $dbu)}]
  set y [expr {round(floor($y / $::macro_grid_y + 1e-6) * $::macro_grid_y * $dbu)}]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  return [expr {$y / double($dbu)}]
}

# Fewer macros than planned are placed with a warning, since units of the RTL can still be missing.
proc expect_count {insts count what} {
  if {[llength $insts] > $count} {
    error "expected $count $what, found [llength $insts]"
  }
  if {[llength $insts] < $count} {
    puts "WARNING: expected $count $what, found [llength $insts]"
  }
}

# PARTITIONS
# One row on the north side above the control band, in port order from the west; copies are not mirrored.
set partitions [instances_of mtna_port]
if {[llength $partitions] != 8} {
  error "expected 8 partitions, found [llength $partitions]"
}
set x [expr {$core_left + $channel_width}]
foreach partition $partitions {
  fix_macro $partition $x [expr {$core_bottom + $band_height}] R0
  set x [expr {$x + $port_width + $channel_width}]
}
set east_left [expr {$core_left + $row_width + $channel_width}]

# CONTROL BAND
# Only the band's own logic belongs under the partitions. A partial blockage keeps the east block's logic
# out of it, since that logic's wires back to the east block would fill the band's few horizontal tracks.
set band_blockage [odb::dbBlockage_create $block [expr {round($core_left * $dbu)}] [expr {round($core_bottom * $dbu)}] \
  [expr {round(($east_left - $channel_width) * $dbu)}] [expr {round(($core_bottom + $band_height) * $dbu)}]]
$band_blockage setMaxDensity $band_density

# NORTH GAP
# The gap's one row over the partitions holds the client port buffers. Without a limit, global placement
# spread the ingress bus registers beside P7 along that row up to 215 um west, and their clock tree ran
# between the row and the band across the partitions' height (1,213 ps of latency, run top_s18a).
set gap_blockage [odb::dbBlockage_create $block [expr {round($core_left * $dbu)}] \
  [expr {round(($core_bottom + $band_height + $port_height) * $dbu)}] [expr {round(($east_left - $channel_width) * $dbu)}] \
  [expr {round($core_top * $dbu)}]]
$gap_blockage setMaxDensity $north_gap_density

# DATA MACROS
# Back-to-back pairs with pins facing outwards into a channel; ingress at the top, egress beneath. The pairs
# start east of a logic area beside P7, where both buses land with the logic that takes and gives their lines.
lassign [master_size fakeram_256x64] egress_width egress_height
set ingress [instances_of fakeram_256x128]
set egress [instances_of fakeram_256x64]
expect_count $ingress 8 "ingress data macros"
expect_count $egress 8 "egress data macros"
set y [expr {$core_top - $macro_gap - $ingress_height}]
foreach {macros width height} [list $ingress $ingress_width $ingress_height $egress $egress_width $egress_height] {
  set x [expr {$east_left + $bus_landing_width + $macro_channel}]
  set row_y $y
  foreach {west east} $macros {
    set row_y [fix_macro $west $x $y R0]
    # The partner stands one site clear of the first: snapped up from the first's edge alone, the two
    # pin edges' M4 shapes stood 20 nm apart, and the router counted each pair as a spacing fault.
    if {$east ne ""} {
      fix_macro $east [expr {[[$west getBBox] xMax] / double($dbu) + 0.054}] $y MY
    }
    set x [expr {$x + 2 * $width + $macro_channel}]
  }
  set y [expr {$row_y - $macro_gap - $egress_height}]
}

# PIN CHANNELS
# Two pin edges face each channel between data macro pairs. Global placement once filled one of them with
# about 600 repeaters of nets passing along the block, and the router left 111 faults there, 77 of them M6
# shorts (run top_s24d). A partial blockage keeps room for the macros' own pin logic.
set data_boxes {}
foreach macro [concat $ingress $egress] {
  set box [$macro getBBox]
  lappend data_boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}
set data_bottom [tcl::mathfunc::min {*}[lmap box $data_boxes {lindex $box 2}]]
set data_top [tcl::mathfunc::max {*}[lmap box $data_boxes {lindex $box 3}]]
set edges [lsort -integer -unique [concat [lmap box $data_boxes {lindex $box 0}] [lmap box $data_boxes {lindex $box 1}]]]
set pin_channels 0
foreach box [lsort -integer -index 1 -unique $data_boxes] {
  set west_edge [lindex $box 1]
  set next ""
  foreach edge $edges {
    if {$edge > $west_edge && ($next eq "" || $edge < $next)} {
      set next $edge
    }
  }
  if {$next eq "" || $next - $west_edge < round(1.0 * $dbu) || $next - $west_edge > round(2 * $macro_channel * $dbu)} {
    continue
  }
  set channel [odb::dbBlockage_create $block $west_edge $data_bottom $next $data_top]
  $channel setMaxDensity $pin_channel_density
  incr pin_channels
}
puts "partial blockages over $pin_channels pin channels between data macros"

# COLUMNS NEAR THE EAST EDGE
# Link macros in two columns, each context register file under six deskew register files in the other two.
# Every column faces west into its own channel. The strip east of them holds the lane logic, which takes
# the lane pins and writes the deskew register files, so the lane buses end before the columns.
set links [instances_of fakeram7_256x32]
set contexts [instances_of fakeregfile_128x64]
set deskew [instances_of fakeregfile_32x46]
expect_count $links 6 "link macros"
expect_count $contexts 2 "context register files"
expect_count $deskew 12 "deskew register files"
set columns [list \
  [lrange $links 0 2] \
  [lrange $links 3 5] \
  [concat [lrange $deskew 0 5] [lindex $contexts 0]] \
  [concat [lrange $deskew 6 11] [lindex $contexts 1]]]
set column_widths [list $link_width $link_width $context_width $context_width]

set x [expr {$core_right - $lane_strip_width}]
foreach column [lreverse $columns] width [lreverse $column_widths] {
  set x [expr {$x - $width}]
  set y [expr {$core_top - $macro_gap}]
  foreach macro $column {
    if {$macro eq ""} {
      continue
    }
    set height [expr {[[$macro getMaster] getHeight] / double($dbu)}]
    set y [expr {[fix_macro $macro $x [expr {$y - $height}] R0] - $macro_gap}]
  }
  if {$y < $core_bottom} {
    error "macro column at x $x runs below the core"
  }
  set x [expr {$x - $macro_channel}]
}

# KEEP-OUTS
# A ring of the halo's width round every SRAM is kept free of standard cells, so that the pin edge stays open
# to the router and the macro's own straps meet no rail.
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "mtna_port"} {
    continue
  }
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
