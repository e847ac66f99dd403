# NORTH GAP ROWS
# The taps' halo cut the gap's rows over the partitions. Its middle two rows come back over the whole
# partition row, so that each client port gets a buffer above its partition pin. The lowest row stays out,
# because its rail would lie on the partitions' own edge rail and its supply vias would reach into them,
# and so does the highest, whose rail on the die's edge took supply vias beside the client pins (an M5
# spacing fault at port7_tx_data[51] in the first run with three rows).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set partition_top [expr {round(($core_bottom + $band_height + $port_height) * $dbu)}]
set row_end [expr {round(($core_left + $row_width) * $dbu)}]
set gap_end [expr {round($core_right * $dbu)}]
set die_top [[$block getDieArea] yMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] > $partition_top && [$box xMin] >= $row_end} {
    set gap_end [expr {min($gap_end, [$box xMin])}]
  }
}
set gap_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] > $partition_top && [$box yMax] < $die_top && [$box xMax] <= $row_end} {
    lappend gap_rows [list [$box yMin] [$row getOrient]]
    odb::dbRow_destroy $row
  }
}
set gap_rows [lsort -unique -integer -index 0 $gap_rows]
set core_x [expr {round($core_left * $dbu)}]
set sites [expr {($gap_end - $core_x) / $site_width}]
foreach entry $gap_rows {
  lassign $entry y orient
  odb::dbRow_create $block ROW_NORTH_GAP_[expr {($y - $partition_top) / [$site getHeight]}] $site $core_x $y $orient HORIZONTAL \
    $sites $site_width
}
puts "North gap: [llength $gap_rows] rows of $sites sites over the partitions"

# CLIENT PORT BUFFERS
# One buffer per client port, straight above the partition pin that the port reaches. Neighbouring pins are
# closer than a buffer is wide, so each buffer takes the row where it lands nearest its pin.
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
set row_free {}
foreach entry $gap_rows {
  lappend row_free $core_x
}
set buffers {}
set buffer_places {}
foreach target [lsort -integer -index 0 $targets] {
  lassign $target x name direction bterm
  set cell [dict get $buffer_cells $direction]
  set width [[[ord::get_db] findMaster $cell] getWidth]
  set wanted [expr {(($x - $width / 2 - $core_x) / $site_width) * $site_width + $core_x}]
  # The row where the buffer lands nearest its pin, without overlapping the one placed before it there
  set best 0
  for {set row 1} {$row < [llength $gap_rows]} {incr row} {
    if {max($wanted, [lindex $row_free $row]) < max($wanted, [lindex $row_free $best])} {
      set best $row
    }
  }
  set x [expr {max($wanted, [lindex $row_free $best])}]
  lset row_free $best [expr {$x + $width}]
  lassign [lindex $gap_rows $best] y orient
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

# TAPS IN THE GAP ROWS
# Every 25 um as in the other rows, moved to the nearest free site where a buffer stands.
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set tap_width [$tap_master getWidth]
set taps 0
foreach entry $gap_rows {
  lassign $entry y orient
  set taken {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box yMin] == $y && [$box xMin] < $gap_end} {
      lappend taken [list [$box xMin] [$box xMax]]
    }
  }
  set wanted {}
  for {set x [expr {$core_x + round(25.0 * $dbu)}]} {$x < $gap_end} {incr x [expr {round(25.0 * $dbu)}]} {
    lappend wanted $x
  }
  lappend wanted [expr {$gap_end - $tap_width}]
  foreach x $wanted {
    set x [expr {(($x - $core_x) / $site_width) * $site_width + $core_x}]
    set x [expr {min($x, $gap_end - $tap_width)}]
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
    $tap setOrient $orient
    $tap setLocation $x $y
    $tap setPlacementStatus FIRM
    lappend taken [list $x [expr {$x + $tap_width}]]
    incr taps
  }
}
puts "North gap taps: $taps"
