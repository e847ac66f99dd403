# Pin positions on one layer along one edge, stepping clear of the straps of that layer and of the corners.
proc edge_slots {first length step strap {clearance 0}} {
  array set geometry $strap
  set band_low [expr {$geometry(offset) - $geometry(spacing)}]
  set band_high [expr {$geometry(offset) + 2 * $geometry(width) + 2 * $geometry(spacing)}]
  set slots {}
  for {set position $first} {$position < $length - $step / 2 - $clearance} {set position [expr {$position + $step}]} {
    if {$position < $clearance} {
      continue
    }
    set phase [expr {fmod($position, $geometry(pitch))}]
    if {$phase >= $band_low && $phase <= $band_high} {
      continue
    }
    lappend slots $position
  }
  return $slots
}

proc spread {names slots} {
  set count [llength $names]
  if {$count > [llength $slots]} {
    error "$count pins need more than [llength $slots] places"
  }
  set placed {}
  for {set index 0} {$index < $count} {incr index} {
    lappend placed [lindex $names $index] [lindex $slots [expr {($index * [llength $slots]) / $count}]]
  }
  return $placed
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports $pattern] {
      lappend matched [get_property $port name]
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}
