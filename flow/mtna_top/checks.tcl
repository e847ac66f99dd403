# MACRO ORIENTATION
# No macro is rotated: partitions stay R0, SRAMs R0 or MY, so their M4 pins face a channel.
set rotated 0
set mirrored_partitions 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set orient [$inst getOrient]
  if {[$master getName] eq "mtna_port" && $orient ne "R0"} {
    incr mirrored_partitions
  }
  if {$orient ni {R0 MY}} {
    incr rotated
  }
}
puts $summary [format "rotated_macros   %d" $rotated]
puts $summary [format "mirrored_parts   %d" $mirrored_partitions]

# PARTITION CHANNELS
set lefts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mtna_port"} {
    set box [$inst getBBox]
    lappend lefts [list [$box xMin] [$box xMax]]
  }
}
set widest 0.0
set previous_right ""
foreach span [lsort -integer -index 0 $lefts] {
  lassign $span left right
  if {$previous_right ne ""} {
    set widest [expr {max($widest, ($left - $previous_right) / double($dbu))}]
  }
  set previous_right $right
}
puts $summary [format "widest_channel   %.2f" $widest]
