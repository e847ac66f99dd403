source $::env(LEVEL_DIR)/../pin_procs.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set no_strap {width 0 spacing 0 pitch 1e9 offset -1}
# The router took wires past the die's edge to pins within a few tracks of the south-east corner (run top_final).
set corner_clearance 1.0

# NORTH EDGE, CLIENTS
# Each client pin stands straight above the partition pin that its net reaches.
set north_count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || ![regexp {^port[0-7]_(rx|tx)_} [$bterm getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "mtna_port"} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {[$box xCenter] / double($dbu)}]
    place_pin -pin_name [$bterm getName] -layer M5 -location [list $x $die_height] \
      -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
    incr north_count
    break
  }
}
puts "Client pins above their partitions: $north_count"

# EAST EDGE, MTN LANES
# Lane 0 in the upper half, lane 1 in the lower; receive pins on M4 and transmit pins on M6.
set half [expr {$die_height / 2.0}]
foreach lane {0 1} {
  set bottom [expr {$lane == 0 ? $half : 0.0}]
  set m4_slots {}
  foreach y [edge_slots 0.012 $half $pin_step $no_strap $corner_clearance] {
    lappend m4_slots [expr {$bottom + $y}]
  }
  set m6_slots {}
  foreach y [edge_slots 0.016 $half $pin_step $no_strap $corner_clearance] {
    lappend m6_slots [expr {$bottom + $y}]
  }
  foreach {name y} [spread [port_names [list mtn${lane}_rx_*]] $m4_slots] {
    place_pin -pin_name $name -layer M4 -location [list $die_width $y] -pin_size [list $pin_depth 0.024] -force_to_die_boundary
  }
  foreach {name y} [spread [port_names [list mtn${lane}_tx_*]] $m6_slots] {
    place_pin -pin_name $name -layer M6 -location [list $die_width $y] -pin_size [list $pin_depth 0.032] -force_to_die_boundary
  }
}

# SOUTH EDGE, APB UNDER THE EAST BLOCK
set east_slots {}
foreach x [edge_slots 0.012 [expr {$die_width - $east_left}] $pin_step $no_strap $corner_clearance] {
  lappend east_slots [expr {$east_left + $x}]
}
foreach {name x} [spread [port_names apb_*] $east_slots] {
  place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
}

# SOUTH EDGE, CLOCK ROOTS, RESETS AND TEST AT MID-STRIP
# The three clock roots sit together in the middle, with resets and scan to their west.
set middle [expr {$die_width / 2.0}]
set roots {core_clk tx_clk test_clk}
set root_x [expr {round(($middle - $pin_step) / 0.048) * 0.048 + 0.012}]
foreach name $roots {
  place_pin -pin_name $name -layer M5 -location [list $root_x 0] -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
  set root_x [expr {$root_x + 4 * $pin_step}]
}
# The partitions' chains take top pins straight under their own scan pins, so that they do not run
# along the band to the middle. A pin under an M7 strap meets the strap's via stack, so such a pin moves
# to the nearest M5 track clear of it.
proc clear_of_strap {x strap} {
  set track [expr {round(($x - 0.012) / 0.048) * 0.048 + 0.012}]
  for {set step 0} {$step < 100} {incr step} {
    foreach candidate [list [expr {$track + $step * 0.048}] [expr {$track - $step * 0.048}]] {
      if {[llength [edge_slots $candidate [expr {$candidate + 1.0}] 1.0 $strap]]} {
        return $candidate
      }
    }
  }
  error "no track clear of the straps near $x"
}
set direct_scan {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || ![regexp {^scan_(in|out)\[} [$bterm getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "mtna_port"} {
      continue
    }
    set x [clear_of_strap [expr {[[$iterm getBBox] xCenter] / double($dbu)}] $m7_strap]
    place_pin -pin_name [$bterm getName] -layer M5 -location [list $x 0] -pin_size [list 0.024 $pin_depth] \
      -force_to_die_boundary
    lappend direct_scan [$bterm getName]
    break
  }
}
set test_names {}
foreach name [port_names {core_rst_n tx_rst_n test_mode scan_en scan_in* scan_out*}] {
  if {$name ni $direct_scan} {
    lappend test_names $name
  }
}
set test_slots {}
set x [expr {$middle - 2.0 + 0.012}]
while {[llength $test_slots] < 2 * [llength $test_names]} {
  set x [expr {$x - $pin_step}]
  if {[llength [edge_slots $x [expr {$x + 1.0}] 1.0 $m7_strap]]} {
    lappend test_slots $x
  }
}
set test_slots [lsort -real $test_slots]
foreach {name x} [spread $test_names $test_slots] {
  place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
}

# CHECK
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "pins without a place: $unplaced"
}
