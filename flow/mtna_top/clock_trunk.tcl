# PARTITION AND SRAM CLOCK PINS
# The tree builder would hang the partitions and the SRAMs on a macro tree of their own. The partitions'
# clock pins are taken off before it runs and get the designed trunk below, and the SRAM clock pins join
# the leaves of the register tree afterwards.
set trunk_block [ord::get_db_block]
set trunk_dbu [$trunk_block getDbUnitsPerMicron]

proc root_net {mux} {
  set inst [[ord::get_db_block] findInst $mux.u_select]
  return [[$inst findITerm Y] getNet]
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "no shape for pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [list $x $y]
}

proc detach_clock_macros {} {
  set ::partition_clock_pins {}
  set ::sram_clock_pins {}
  foreach inst [$::trunk_block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ne "CLOCK" && $pin ni {clk wclk rclk core_clk tx_clk}} {
        continue
      }
      if {[$master getName] eq "mtna_port"} {
        if {$pin in {core_clk tx_clk}} {
          dict lappend ::partition_clock_pins $pin $iterm
          $iterm disconnect
        }
      } elseif {$pin in {clk wclk rclk}} {
        lappend ::sram_clock_pins [list $iterm [$net getName]]
        $iterm disconnect
      }
    }
  }
  puts "detached [llength $::sram_clock_pins] SRAM clock pins and [llength [join [dict values $::partition_clock_pins]]] partition clock pins"
}

proc trunk_buffer {name master x y input_net} {
  set inst [odb::dbInst_create $::trunk_block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $::trunk_dbu)}] [expr {round($y * $::trunk_dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $::trunk_block ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  return $output_net
}

# TRUNK
# A balanced binary tree along the control band: one buffer per node, each node at the middle of the
# partition pins below it, and one driver under each partition pin. Every pin sees the same number of
# buffers and nearly the same wire, so the pins match without tuning.
proc build_node {prefix pins input_net level} {
  set xs {}
  foreach iterm $pins {
    lappend xs [lindex [pin_location $iterm] 0]
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $::trunk_dbu}]
  if {[llength $pins] == 1} {
    set y [expr {[lindex [pin_location [lindex $pins 0]] 1] / double($::trunk_dbu) - $::trunk_driver_offset}]
    set net [trunk_buffer ${prefix}_pin $::trunk_leaf_buffer $x $y $input_net]
    [lindex $pins 0] connect $net
    return
  }
  set net [trunk_buffer ${prefix}_$level $::trunk_node_buffer $x $::trunk_row_y $input_net]
  set half [expr {[llength $pins] / 2}]
  build_node ${prefix}0 [lrange $pins 0 [expr {$half - 1}]] $net [expr {$level + 1}]
  build_node ${prefix}1 [lrange $pins $half end] $net [expr {$level + 1}]
}

proc by_x {first second} {
  expr {[lindex [pin_location $first] 0] - [lindex [pin_location $second] 0]}
}

proc build_trunk {clock mux} {
  set pins [lsort -command by_x [dict get $::partition_clock_pins $clock]]
  set root [root_net $mux]
  lassign [pin_location [[[ord::get_db_block] findInst $mux.u_select] findITerm Y]] mux_x mux_y
  set start [trunk_buffer ${clock}_trunk $::trunk_node_buffer [expr {$mux_x / double($::trunk_dbu)}] $::trunk_row_y $root]
  build_node ${clock}_trunk_ $pins $start 0
}

# SRAMS ON THE REGISTER TREE
# Each SRAM clock pin goes to the nearest leaf buffer of the tree that its clock was given.
proc tree_leaves {net} {
  set leaves {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match clkbuf* [$inst getName]]} {
      lappend leaves {*}[tree_leaves [[$inst findITerm Y] getNet]]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    lappend leaves $net
  }
  return $leaves
}

proc attach_clock_macros {} {
  set leaves_of {}
  foreach entry $::sram_clock_pins {
    lassign $entry iterm net_name
    if {![dict exists $leaves_of $net_name]} {
      dict set leaves_of $net_name [tree_leaves [$::trunk_block findNet $net_name]]
    }
    lassign [pin_location $iterm] pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf [dict get $leaves_of $net_name] {
      foreach driver [$leaf getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        lassign [pin_location $driver] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      error "no leaf of $net_name for [[$iterm getInst] getName]"
    }
    $iterm connect $best
  }
  puts "attached [llength $::sram_clock_pins] SRAM clock pins to register tree leaves"
}

# TOP SINK DELAY
# The top's own registers must see the partition pins' latency plus the partitions' own insertion.
# Delay buffers go between the root mux and the top tree until the mean register latency reaches that.
proc pin_latency {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text all early late]} {
    error "no clock arrival at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

proc match_top_latency {clock mux partition_insertion} {
  set root [root_net $mux]
  set pins {}
  foreach iterm [dict get $::partition_clock_pins $clock] {
    lappend pins [[$iterm getInst] getName]/$clock
  }
  for {set added 0} {$added <= $::trunk_delay_limit} {incr added} {
    set pin_latency 0.0
    foreach pin $pins {
      set pin_latency [expr {max($pin_latency, [pin_latency $pin])}]
    }
    set target [expr {$pin_latency + $partition_insertion}]
    set top_latency [mean_clock_arrival $clock]
    puts [format "%s: partition pins %.1f ps, target %.1f ps, top registers %.1f ps, delay buffers %d" \
      $clock $pin_latency $target $top_latency $added]
    if {$top_latency >= $target - $::trunk_delay_step / 2} {
      return
    }
    set loads {}
    foreach iterm [$root getITerms] {
      if {![$iterm isOutputSignal] && ![string match ${clock}_trunk* [[$iterm getInst] getName]]} {
        lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    lassign [pin_location [[[ord::get_db_block] findInst $mux.u_select] findITerm Y]] x y
    insert_buffer -buffer_cell $::trunk_delay_buffer -load_pins $loads \
      -location [list [expr {$x / double($::trunk_dbu)}] $::trunk_row_y] \
      -buffer_name ${clock}_delay -net_name ${clock}_delay
    estimate_parasitics -placement
  }
  puts "$clock: top registers stay early after $::trunk_delay_limit delay buffers"
}
