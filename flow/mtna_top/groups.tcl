# GRAY POINTER GROUPS
# Each Gray pointer register is held in one small region with the first stage of its synchronizer. Every bit
# then has a short wire of the same kind. Timing-driven placement alone spread one deskew write pointer over
# 294 ps (run top_final). A lane's write pointer goes among the other registers of its lane clock, whose
# tree is small and has a tight insertion target: regions where the first placement put the synchronizers,
# or the pointers, drew them 130 to 170 um west of their lanes, and mtn0_rx_clk and mtn1_rx_clk reached them
# at 471 and 454 ps against 380 ps (runs top_gap and top_pointer). The pointers on core_clk and tx_clk,
# whose trees span the strip, stay where the first placement put them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core_x [[$block getCoreArea] xMin]

# The middle of the other registers on a clock net, and the driver's name
proc clock_net_centre {iterm} {
  set net [$iterm getNet]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [[$other getInst] getName]
      continue
    }
    lassign [[$other getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  return [list $driver [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set pointers {}
set stages {}
set second_stages {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(.*)\.u_sync_((wr|rd)_gray)\.stage1\\\[([0-9]+)\\\]} $name -> prefix bus side bit]} {
    dict set stages $prefix.$bus $bit $inst
  } elseif {[regexp {^(.*)\.u_sync_((wr|rd)_gray)\.stage2\\\[([0-9]+)\\\]} $name -> prefix bus side bit]} {
    dict set second_stages $prefix.$bus $bit $inst
  } elseif {[regexp {^(.*)\.((wr|rd)_gray)\\\[([0-9]+)\\\]} $name -> prefix bus side bit]} {
    dict set pointers $prefix.$bus $bit $inst
  }
}

# Row spans by height, so that a region never stands over a macro or outside the rows
set rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax]]
}

# The spans of x that rows cover at every height from bottom up to bottom + height
proc free_spans {bottom height} {
  set spans {{-1e12 1e12}}
  for {set y $bottom} {$y < $bottom + $height} {incr y $::row_height} {
    if {![dict exists $::rows_at $y]} {
      return {}
    }
    # Abutting row segments form one span.
    set merged {}
    foreach span [lsort -integer -index 0 [dict get $::rows_at $y]] {
      if {[llength $merged] > 0 && [lindex $merged end 1] >= [lindex $span 0]} {
        lset merged end 1 [expr {max([lindex $merged end 1], [lindex $span 1])}]
      } else {
        lappend merged $span
      }
    }
    set next {}
    foreach first $spans {
      foreach second $merged {
        set low [expr {max([lindex $first 0], [lindex $second 0])}]
        set high [expr {min([lindex $first 1], [lindex $second 1])}]
        if {$high > $low} {
          lappend next [list $low $high]
        }
      }
    }
    set spans $next
  }
  return $spans
}

# Regions already made, so that no two overlap. A cell that stands in another group's region is placed
# illegally, and where the regions of the two lanes' transmit read pointers shared four rows, four pointer
# bits failed sign-off's placement check (run top_s14c).
set taken {}
proc overlaps_taken {x0 y0 x1 y1} {
  foreach box $::taken {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 1
    }
  }
  return 0
}

# One region for the cells, a quarter filled, since other cells may stand in it too, a whole number of rows
# high and about square. At half filled the legalizer found no room for the last bits. Where the wanted place
# lies at a macro's edge, the region moves to the nearest place that lies wholly on rows. One deskew
# pointer's region lay partly over a macro and held 122% (run top_rows).
proc place_region {name cells center_x center_y} {
  set area 0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set side [expr {sqrt(4.0 * $area)}]
  set height [expr {max(2, int(ceil($side / $::row_height))) * $::row_height}]
  set width [expr {int(ceil(4.0 * $area / $height))}]
  set center_y [expr {round($center_y / $::row_height) * $::row_height}]
  set left [expr {round($center_x) - $width / 2}]
  set bottom [expr {$center_y - $height / 2 / $::row_height * $::row_height}]
  set best ""
  set best_distance 0
  for {set shift -8} {$shift <= 8} {incr shift} {
    set try_bottom [expr {$bottom + $shift * $::row_height}]
    foreach span [free_spans $try_bottom $height] {
      lassign $span low high
      set low [expr {$::core_x + int(ceil(($low - $::core_x) / double($::site_width))) * $::site_width}]
      if {$high - $low < $width} {
        continue
      }
      # Beside each region already made, as well as straight at the wanted place
      set tries [list $left]
      foreach box $::taken {
        lappend tries [lindex $box 2] [expr {[lindex $box 0] - $width}]
      }
      foreach try $tries {
        set try_left [expr {min(max($try, $low), $high - $width)}]
        if {[overlaps_taken $try_left $try_bottom [expr {$try_left + $width}] [expr {$try_bottom + $height}]]} {
          continue
        }
        set distance [expr {abs($try_left - $left) + abs($shift) * $::row_height}]
        if {$best eq "" || $distance < $best_distance} {
          set best [list $try_left $try_bottom]
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    error "no place on rows for the region $name"
  }
  lassign $best left bottom
  lappend ::taken [list $left $bottom [expr {$left + $width}] [expr {$bottom + $height}]]

  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left $bottom [expr {$left + $width}] [expr {$bottom + $height}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "Gray group %s: %d cells in %.2f x %.2f um at %.1f, %.1f" $name [llength $cells] \
    [expr {$width / double($::dbu)}] [expr {$height / double($::dbu)}] [expr {$left / double($::dbu)}] [expr {$bottom / double($::dbu)}]]
}

# The middle of some cells' places
proc centre_of {cells} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
}

# A lane's write pointer stays at its lane, and both stages of its synchronizer stand together where the
# first placement put the second stages, beside the core logic that reads them. With the first stages beside
# the pointer, a second stage stood 198 um from its first (review item CR-11), and with both stages at the
# lane the top missed setup by 278 ps at the queue descriptors (run top_s16c).
set group_count 0
dict for {bus bits} $pointers {
  set pointer_cells {}
  set first_cells {}
  set second_cells {}
  dict for {bit pointer} $bits {
    foreach {table kind} {stages first second_stages second} {
      if {![dict exists [set $table] $bus $bit]} {
        error "bit $bit of Gray pointer $bus has no synchronizer $kind stage"
      }
    }
    lappend pointer_cells $pointer
    lappend first_cells [dict get $stages $bus $bit]
    lappend second_cells [dict get $second_stages $bus $bit]
  }
  set name gray_[string map {. _} $bus]
  lassign [clock_net_centre [[lindex $pointer_cells 0] findITerm CLK]] driver clock_x clock_y
  if {[string match u_mtn*_rx_clock_mux* $driver]} {
    place_region $name $pointer_cells $clock_x $clock_y
    place_region ${name}_sync [concat $first_cells $second_cells] {*}[centre_of $second_cells]
  } else {
    place_region $name [concat $pointer_cells $first_cells] {*}[centre_of $pointer_cells]
  }
  incr group_count
}
if {$group_count == 0} {
  error "no Gray pointer found"
}
