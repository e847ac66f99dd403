# NORTH GAP ROW
# The taps' halo cut the gap's rows over the partitions. One row comes back over the whole partition row,
# so that each client port gets a buffer above its partition pin, and it runs on into the east block's row
# at the same height. The lowest row stays out, because its rail would lie on the partitions' own edge rail
# and its supply vias would reach into them. The two upper rows stay out too: their shared VDD rail at
# 171.45 um lies under the client pins, which leave room for few supply vias, and the buffers on it dropped
# 7.35% (run top_release). Where the gap's rows met the east block's rows end to end, the east rows' rails
# got no M1 to M2 vias, and the cells behind them dropped 3.45%.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set partition_top [expr {round(($core_bottom + $band_height + $port_height) * $dbu)}]
set row_end [expr {round(($core_left + $row_width) * $dbu)}]
set die_top [[$block getDieArea] yMax]
set gap_y [expr {$partition_top + [$site getHeight]}]
set east_row ""
set dropped_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] > $partition_top && [$box yMax] < $die_top && [$box xMax] <= $row_end} {
    if {[$box yMin] != $gap_y} {
      lappend dropped_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbRow_destroy $row
  } elseif {[$box yMin] == $gap_y && [$box xMin] >= $row_end
             && ($east_row eq "" || [$box xMin] < [[$east_row getBBox] xMin])} {
    set east_row $row
  }
}
if {$east_row eq ""} {
  error "no east block row at the north gap's height"
}
set gap_end [[$east_row getBBox] xMax]
set gap_orient [$east_row getOrient]
odb::dbRow_destroy $east_row
# The end and tap cells of rows that do not come back go with them.
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach row $dropped_rows {
    lassign $row x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      odb::dbInst_destroy $inst
      break
    }
  }
}
set core_x [expr {round($core_left * $dbu)}]
set sites [expr {($gap_end - $core_x) / $site_width}]
odb::dbRow_create $block ROW_NORTH_GAP $site $core_x $gap_y $gap_orient HORIZONTAL $sites $site_width
puts "North gap: one row of $sites sites at [expr {$gap_y / double($dbu)}] um"

# CLIENT PORT BUFFERS
# One buffer per client port, straight above the partition pin that the port reaches, or right of the
# buffer before it where neighbouring pins are closer than a buffer is wide.
set buffer_cells {INPUT BUFx2_ASAP7_75t_R OUTPUT BUFx4_ASAP7_75t_R}
set targets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || ![regexp {^port[0-7]_(rx_data|rx_ctrl|tx_data|tx_ctrl|rx_rst_n)} [$bterm getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "mtna_port"} {
      lappend targets [list [[$iterm getBBox] xCenter] [$bterm getName] [$bterm getIoType] $bterm]
      break
    }
  }
}
set row_free $core_x
set buffers {}
set buffer_places {}
foreach target [lsort -integer -index 0 $targets] {
  lassign $target x name direction bterm
  set cell [dict get $buffer_cells $direction]
  set width [[[ord::get_db] findMaster $cell] getWidth]
  set wanted [expr {(($x - $width / 2 - $core_x) / $site_width) * $site_width + $core_x}]
  set x [expr {max($wanted, $row_free)}]
  set row_free [expr {$x + $width}]
  set y $gap_y
  set orient $gap_orient
  set buffer_name [string map {[ _ ] _} $name]_buffer
  insert_buffer -buffer_cell $cell -net $name -buffer_name $buffer_name -net_name ${buffer_name}_net \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set buffer ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $cell} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} {
    error "no buffer was inserted at client port $name"
  }
  lappend buffers $buffer
  dict set buffer_places $buffer [list $orient $x $y]
}
puts "Client port buffers in the north gap: [llength $buffers]"

# The buffers stay where they are and as they are: repairs would size or move them away from their pins.
# The wire from a buffer to its partition pin stays open to hold repair, which pads the client resets in shift.
foreach inst $buffers {
  # The orientation follows the row's, and is set before the location, which it would move otherwise.
  lassign [dict get $buffer_places $inst] orient x y
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}

# TAPS IN THE GAP ROW
# Every 25 um over the partitions as in the other rows, moved to the nearest free site where a buffer
# stands. The part over the east block keeps that row's own taps and end cells.
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set tap_width [$tap_master getWidth]
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box yMin] == $gap_y && [$box xMin] < $gap_end} {
    lappend taken [list [$box xMin] [$box xMax]]
  }
}
set taps 0
for {set step 1} {$core_x + round($step * 25.0 * $dbu) < $row_end} {incr step} {
  set x [expr {$core_x + round($step * 25.0 * $dbu) / $site_width * $site_width}]
  while {1} {
    set clash 0
    foreach span $taken {
      if {$x < [lindex $span 1] && $x + $tap_width > [lindex $span 0]} {
        set clash 1
        break
      }
    }
    if {!$clash} {
      break
    }
    incr x -$site_width
  }
  set tap [odb::dbInst_create $block $tap_master NORTH_GAP_TAP_$taps]
  $tap setOrient $gap_orient
  $tap setLocation $x $gap_y
  $tap setPlacementStatus FIRM
  lappend taken [list $x [expr {$x + $tap_width}]]
  incr taps
}
puts "North gap taps: $taps"
