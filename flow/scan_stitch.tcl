set input_db 5_global.odb
source $::env(LEVEL_DIR)/../load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set max_chain_length 2000
set band_height [expr {10 * $dbu}]

# CLOCK DOMAINS
# A flop's domain is the net at the root of its clock. The trace passes buffers, inverters and clock gates and
# stops at a port or at the root clock mux, so flops behind different muxes count as different domains in shift.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_root {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return $net
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set input CLK
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set input A
    } else {
      return $net
    }
    set upstream [[$inst findITerm $input] getNet]
    if {$upstream eq "NULL"} {
      return $net
    }
    set net $upstream
  }
}

# Serpentine order in bands of 10 um, so that neighbours in a chain are neighbours on the die. A level may
# name a hardened block whose copies' x span (the band under them and the gap over them) is ordered apart
# from the rest. Ordered together, the first band joined the control band's flops to the lowest rows of the
# east block, and placement then drew east block registers (the deskew slot table, the egress bus line)
# into the control band along their scan wires (run top_s18d).
set block_right ""
foreach inst [$block getInsts] {
  if {[info exists scan_apart_master] && [[$inst getMaster] getName] eq $scan_apart_master} {
    set right [[$inst getBBox] xMax]
    if {$block_right eq "" || $right > $block_right} {
      set block_right $right
    }
  }
}

proc location_key {inst band_height} {
  lassign [$inst getLocation] x y
  set zone [expr {$::block_right ne "" && $x < $::block_right ? 0 : 1}]
  set band [expr {$y / $band_height}]
  if {$band % 2} {
    set x [expr {-$x}]
  }
  return [list $zone $band $x]
}

proc by_location {first second} {
  lassign $first first_zone first_band first_x
  lassign $second second_zone second_band second_x
  if {$first_zone != $second_zone} {
    return [expr {$first_zone - $second_zone}]
  }
  if {$first_band != $second_band} {
    return [expr {$first_band - $second_band}]
  }
  return [expr {$first_x - $second_x}]
}

set domains [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  set root [[clock_root [[$inst findITerm CLK] getNet]] getName]
  dict lappend domains $root [list [location_key $inst $band_height] $inst]
}

# ORDER
# Domains follow one another, largest first, so a chain changes domain only where one domain ends.
set order {}
foreach root [lsort -command {apply {{a b} {
  expr {[llength [dict get $::domains $b]] - [llength [dict get $::domains $a]]}
}}} [dict keys $domains]] {
  puts [format "Domain %-24s %6d flops" $root [llength [dict get $domains $root]]]
  foreach entry [lsort -command {apply {{a b} {by_location [lindex $a 0] [lindex $b 0]}}} [dict get $domains $root]] {
    lappend order [list $root [lindex $entry 1]]
  }
}

set flop_count [llength $order]
set chain_length [expr {($flop_count + $scan_chains - 1) / $scan_chains}]
# A longer chain is still stitched, so that placement can go on, and the summary reports it as a failure.
if {$chain_length > $max_chain_length} {
  puts "WARNING: $flop_count flops need chains of $chain_length, over $max_chain_length: more scan ports are needed"
}

# A chain must not end on a synchronizer's first stage (register stage1 of the synchronizer wrapper), whose
# capture from another domain would be the last bit shifted out.
proc first_stage {inst} {
  return [regexp {(^|\.)stage1(\\?\[[0-9]+\\?\])?(\$.*)?$} [$inst getName]]
}

# STITCH
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set lockups 0
set report [open $build/reports/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lrange $order [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
  if {[llength $members] == 0} {
    error "scan chain $chain is empty"
  }
  set last [expr {[llength $members] - 1}]
  while {$last > 0 && [first_stage [lindex $members $last 1]]} {
    incr last -1
  }
  if {$last < [llength $members] - 1} {
    set moved [lindex $members $last]
    set members [linsert [lreplace $members $last $last] end $moved]
  }

  set feed [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous_root ""
  set previous_flop ""
  foreach member $members {
    lassign $member root flop
    if {$previous_flop ne "" && $root ne $previous_root} {
      # Lockup latch on the launching clock, open while it is low, so the capturing domain sees the bit half a
      # cycle later whatever the skew between the two trees.
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_${chain}_$lockups]
      set latch_out [odb::dbNet_create $block scan_lockup_${chain}_${lockups}_q]
      [$latch findITerm D] connect $feed
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_out
      $latch setLocation {*}[$previous_flop getLocation]
      $latch setPlacementStatus PLACED
      $latch setDoNotTouch 1
      set feed $latch_out
      incr lockups
      puts $report "chain $chain lockup [$latch getName] from $previous_root to $root"
    }
    [$flop findITerm SI] connect $feed
    set feed [[$flop findITerm QN] getNet]
    if {$feed eq "NULL"} {
      set feed [odb::dbNet_create $block "scan_[string map {. _ [ _ ] _ $ _} [$flop getName]]_qn"]
      [$flop findITerm QN] connect $feed
    }
    set previous_root $root
    set previous_flop $flop
  }

  # The scan output was tied low in synthesis; its port buffer now takes the chain's last bit.
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set out_driver [driver_of $out_net]
  if {$out_driver ne "" && [regexp {^BUF} [[[$out_driver getInst] getMaster] getName]]} {
    set tie_input [[$out_driver getInst] findITerm A]
    $tie_input disconnect
    $tie_input connect $feed
  } else {
    if {$out_driver ne ""} {
      $out_driver disconnect
    }
    [$block findBTerm "scan_out\[$chain\]"] connect $feed
    if {[llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} {
      odb::dbNet_destroy $out_net
    }
  }
  puts $report [format "chain %d: %d flops, from %s to %s" $chain [llength $members] \
    [[lindex $members 0 1] getName] [[lindex $members end 1] getName]]
}

# Ties left without a load after the scan outputs were taken off them
foreach inst [$block getInsts] {
  if {![regexp {^TIE} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
puts $report "lockup latches: $lockups"
puts $report [format "longest chain: %d flops, limit %d, %s" $chain_length $max_chain_length \
  [expr {$chain_length > $max_chain_length ? "FAIL" : "pass"}]]
puts "Stitched $flop_count flops into $scan_chains chains with $lockups lockup latches"

# SCAN ENABLE TREE
# scan_en reaches every scan flop, so it gets a buffer tree of its own, built by location before the
# timing repair sees it.
proc build_tree {block source_net loads fanout master level} {
  if {[llength $loads] <= $fanout} {
    foreach load $loads {
      $load disconnect
      $load connect $source_net
    }
    return 0
  }
  set groups {}
  for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
    lappend groups [lrange $loads $first [expr {$first + $fanout - 1}]]
  }
  set buffer_inputs {}
  set index 0
  foreach group $groups {
    set name scan_en_tree_${level}_$index
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach load $group {
      $load disconnect
      $load connect $net
      lassign [[$load getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend buffer_inputs [$buffer findITerm A]
    incr index
  }
  return [expr {$index + [build_tree $block $source_net $buffer_inputs $fanout $master [expr {$level + 1}]]}]
}

set scan_enable [$block findNet scan_en]
set enable_loads {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    lappend enable_loads [list [location_key [$iterm getInst] $band_height] $iterm]
  }
}
set ordered_loads {}
foreach entry [lsort -command {apply {{a b} {by_location [lindex $a 0] [lindex $b 0]}}} $enable_loads] {
  lappend ordered_loads [lindex $entry 1]
}
set tree_buffers [build_tree $block $scan_enable $ordered_loads 24 [$db findMaster BUFx4_ASAP7_75t_L] 0]
puts "scan_en tree: $tree_buffers buffers for [llength $ordered_loads] loads"
puts $report "scan_en tree: $tree_buffers buffers for [llength $ordered_loads] loads"
close $report

write_db $build/6_stitch.odb
