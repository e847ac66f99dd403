# Bus pins must face their twins on the other edge at the same height.
set misaligned 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(ibus|ebus)_(in|out)_(.*)$} $name -> bus direction field]} {
    continue
  }
  if {$direction ne "in"} {
    continue
  }
  set twin [$block findBTerm ${bus}_out_$field]
  set own_y [[lindex [$bterm getBPins] 0] getBBox]
  set twin_y [[lindex [$twin getBPins] 0] getBBox]
  if {[$own_y yCenter] != [$twin_y yCenter]} {
    incr misaligned
  }
}
puts $summary [format "misaligned_bus   %d" $misaligned]
