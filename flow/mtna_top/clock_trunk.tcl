# PARTITION AND SRAM CLOCK PINS
# The tree builder would hang the partitions and the SRAMs on a macro tree of their own. The partitions'
# clock pins are taken off before it runs and get the designed trunk below, and the SRAM clock pins join
# the leaves of the register tree afterwards.
set trunk_block [ord::get_db_block]
set trunk_dbu [$trunk_block getDbUnitsPerMicron]

# The root net is the mux output, or the output of the buffer that stands after the mux once it has one.
proc root_net {mux} {
  set inst [[ord::get_db_block] findInst $mux.u_select]
  set net [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match [string map {. _} $mux.u_select]_root* [$buffer getName]]} {
      return [[$buffer findITerm Y] getNet]
    }
  }
  return $net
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
  set ::direct_clock_pins {}
  foreach inst [$::trunk_block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ne "CLOCK" && $pin ni {clk wclk rclk core_clk tx_clk port_rx_clk}} {
        continue
      }
      if {[$master getName] eq "mtna_port"} {
        if {$pin in {core_clk tx_clk}} {
          dict lappend ::partition_clock_pins $pin $iterm
          $iterm disconnect
        } elseif {$pin eq "port_rx_clk"} {
          lappend ::direct_clock_pins [list $iterm [$net getName]]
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
# partition pins below it, and one driver under each partition pin. Long edges get repeaters at even
# steps. Sibling edges have the same length, so every pin sees the same buffers and nearly the same
# wire, and the pins match without tuning.
proc repeat_edge {prefix from_x to_x y input_net} {
  set count [expr {int(abs($to_x - $from_x) / $::trunk_repeater_step)}]
  set net $input_net
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$from_x + ($to_x - $from_x) * $index / double($count + 1)}]
    set net [trunk_buffer ${prefix}_repeater$index $::trunk_node_buffer $x $y $net]
  }
  return $net
}

proc build_node {prefix pins input_net parent_x} {
  set xs {}
  foreach iterm $pins {
    lappend xs [lindex [pin_location $iterm] 0]
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $::trunk_dbu}]
  set net [repeat_edge $prefix $parent_x $x $::trunk_row_y $input_net]
  if {[llength $pins] == 1} {
    set y [expr {[lindex [pin_location [lindex $pins 0]] 1] / double($::trunk_dbu) - $::trunk_driver_offset}]
    set net [trunk_buffer ${prefix}_pin $::trunk_leaf_buffer $x $y $net]
    [lindex $pins 0] connect $net
    return
  }
  set net [trunk_buffer ${prefix}_node $::trunk_node_buffer $x $::trunk_row_y $net]
  set half [expr {[llength $pins] / 2}]
  build_node ${prefix}0 [lrange $pins 0 [expr {$half - 1}]] $net $x
  build_node ${prefix}1 [lrange $pins $half end] $net $x
}

proc by_x {first second} {
  expr {[lindex [pin_location $first] 0] - [lindex [pin_location $second] 0]}
}

proc build_trunk {clock mux} {
  set pins [lsort -command by_x [dict get $::partition_clock_pins $clock]]
  set root [root_net $mux]
  lassign [pin_location [[[ord::get_db_block] findInst $mux.u_select] findITerm Y]] mux_x mux_y
  set mux_x [expr {$mux_x / double($::trunk_dbu)}]
  set start [trunk_buffer ${clock}_trunk $::trunk_node_buffer $mux_x $::trunk_row_y $root]
  build_node ${clock}_trunk_ $pins $start $mux_x
}

# TEST CLOCK TRUNK
# In shift mode test_clk reaches the partitions and the far root muxes through a trunk of its own, so that
# every domain sees it near the core clock's latency. Left to the electrical repair, the wire to the lane
# muxes got a chain of small buffers and arrived 700 ps after the core mux, which broke removal and hold
# from the tester's inputs. The muxes beside the pin keep the plain wire.
proc build_test_trunk {port mux remote_muxes} {
  set net [[$::trunk_block findBTerm $port] getNet]
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "mtna_port" || [$inst getName] in $remote_muxes} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] != 8 + [llength $remote_muxes]} {
    error "$port reaches [llength $pins] partition and mux pins"
  }
  # The root muxes are dont_touch, so they are released while their pins move.
  set held {}
  foreach iterm $pins {
    if {[[$iterm getInst] isDoNotTouch]} {
      lappend held [$iterm getInst]
      [$iterm getInst] setDoNotTouch 0
    }
  }
  $net setDoNotTouch 0
  foreach iterm $pins {
    $iterm disconnect
  }
  lassign [pin_location [[[ord::get_db_block] findInst $mux.u_select] findITerm Y]] mux_x mux_y
  set mux_x [expr {$mux_x / double($::trunk_dbu)}]
  set start [trunk_buffer ${port}_trunk $::trunk_node_buffer $mux_x $::trunk_row_y $net]
  build_node ${port}_trunk_ [lsort -command by_x $pins] $start $mux_x
  $net setDoNotTouch 1
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  foreach inst [$::trunk_block getInsts] {
    if {[string match ${port}_trunk* [$inst getName]]} {
      $inst setDoNotTouch 1
      [[$inst findITerm Y] getNet] setDoNotTouch 1
    }
  }
}

# SRAMS ON THE REGISTER TREE
# Each SRAM clock pin gets a buffer of its own beside the nearest leaf buffer of its clock's tree, fed
# from the same net. The SRAM then sees a leaf's latency, and no leaf takes the SRAM's pin load.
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
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend leaves [$iterm getInst]
      }
    }
  }
  return $leaves
}

proc attach_clock_macros {} {
  set leaves_of {}
  set index 0
  foreach entry $::sram_clock_pins {
    lassign $entry iterm net_name
    if {![dict exists $leaves_of $net_name]} {
      dict set leaves_of $net_name [tree_leaves [$::trunk_block findNet $net_name]]
    }
    lassign [pin_location $iterm] pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf [dict get $leaves_of $net_name] {
      if {[$leaf findITerm A] eq "NULL"} {
        continue
      }
      lassign [pin_location [$leaf findITerm Y]] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no leaf of $net_name for [[$iterm getInst] getName]"
    }
    set input [$best findITerm A]
    if {$input eq "NULL"} {
      error "leaf [$best getName] of $net_name has no buffer input"
    }
    lassign [pin_location [$best findITerm Y]] x y
    set net [trunk_buffer sram_clock_$index $::sram_clock_buffer [expr {$x / double($::trunk_dbu)}] \
      [expr {$y / double($::trunk_dbu)}] [$input getNet]]
    $iterm connect $net
    incr index
  }
  puts "attached [llength $::sram_clock_pins] SRAM clock pins to register tree leaves"

  # Each client clock runs from its north pin straight into the partition below it, which builds the tree.
  foreach entry $::direct_clock_pins {
    lassign $entry iterm net_name
    $iterm connect [$::trunk_block findNet $net_name]
  }
}

# TOP SINK DELAY
# The top's own registers must see the partition pins' latency plus the partitions' own insertion.
# Delay buffers go between the root mux and the top tree until the mean register latency reaches that,
# judged at the slow corner.
proc pin_latency {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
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
    set top_latency [mean_clock_arrival $clock slow]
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

# TEST TRUNK DELAY
# In shift each partition's core_clk pin gets test_clk through the root mux and the core trunk, and its
# test_clk pin through the test trunk, which has no mux; the partition was closed with both pins at one
# latency. A delay buffer goes in front of each early test_clk pin, and stays only if it brings the pin
# nearer its core_clk pin; judged at the slow corner. test_clk is no clock in the functional constraints,
# so a probe clock on its port stands in for the measurement and is deleted after it.
proc test_trunk_gap {port inst} {
  set name [$inst getName]
  expr {[pin_latency $name/core_clk] - [pin_latency $name/$port]}
}

proc match_test_trunk {port} {
  create_clock -name test_trunk_probe -period 10000 [get_ports $port]
  set_propagated_clock [get_clocks test_trunk_probe]
  set open {}
  foreach inst [$::trunk_block getInsts] {
    if {[[$inst getMaster] getName] eq "mtna_port"} {
      lappend open $inst
    }
  }
  for {set round 0} {$round < $::test_trunk_delay_limit && [llength $open]} {incr round} {
    set tried {}
    foreach inst $open {
      set gap [test_trunk_gap $port $inst]
      puts [format "%s: %s/%s %.1f ps before %s/core_clk, delay buffers %d" $port [$inst getName] $port $gap \
        [$inst getName] $round]
      if {$gap <= 0} {
        continue
      }
      set iterm [$inst findITerm $port]
      lassign [pin_location $iterm] x y
      set x [expr {$x / double($::trunk_dbu) + 1.0 * $round}]
      set y [expr {$y / double($::trunk_dbu) - $::trunk_driver_offset}]
      set input_net [$iterm getNet]
      # The trunk's nets are dont_touch, which bars connecting to them; the hold is lifted while the
      # buffer goes in.
      $input_net setDoNotTouch 0
      set buffer_name ${port}_trunk_delay_[$inst getName]_$round
      set output_net [trunk_buffer $buffer_name $::trunk_delay_buffer $x $y $input_net]
      $iterm disconnect
      $iterm connect $output_net
      lappend tried [list $inst $gap $input_net $output_net $buffer_name]
    }
    estimate_parasitics -placement
    set open {}
    foreach entry $tried {
      lassign $entry inst gap input_net output_net buffer_name
      set buffer [$::trunk_block findInst $buffer_name]
      set new_gap [test_trunk_gap $port $inst]
      if {abs($new_gap) < abs($gap)} {
        $output_net setDoNotTouch 1
        $buffer setDoNotTouch 1
        $input_net setDoNotTouch 1
        lappend open $inst
        continue
      }
      # The buffer overshot: the pin goes back on the trunk.
      puts [format "%s: %s takes no buffer %d (%.1f ps after it)" $port [$inst getName] $round $new_gap]
      set iterm [$inst findITerm $port]
      $iterm disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output_net
      $iterm connect $input_net
      $input_net setDoNotTouch 1
    }
    if {[llength $tried]} {
      estimate_parasitics -placement
    }
  }
  foreach inst [$::trunk_block getInsts] {
    if {[[$inst getMaster] getName] eq "mtna_port"} {
      puts [format "%s: %s/%s ends %.1f ps before %s/core_clk" $port [$inst getName] $port \
        [test_trunk_gap $port $inst] [$inst getName]]
    }
  }
  delete_clock [get_clocks test_trunk_probe]
}

# CLOCK SLEW
# The tree builder sizes its buffers for the registers, and the SRAM clock buffers and clock gates joined
# their nets afterwards, so some tree nets drive up to 13 loads and 53 fF (79 ps of slew, run top_final,
# against the 60 ps of the specification). A tree cell whose loads see more than the target at the slow
# corner's estimate takes the next size up, until none does or no larger size is left. The ladder holds every
# buffer size, since the placement repair puts its own sizes on long tree wires: a BUFx6f there drove 89 um
# to a 61.4 ps slew and was passed over as not in the ladder (run top_round2).
proc upsize_clock_drivers {target {estimate 1}} {
  set ladders {
    {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
    {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC}
  }
  set total 0
  for {set round 0} {$round < 6} {incr round} {
    set resized 0
    foreach cell [get_cells -filter "ref_name=~BUFx* || ref_name=~ICGx*"] {
      if {![regexp {^(BUFx[0-9a-z]+|ICGx[0-9a-zA-Z]+)_(ASAP7_75t_[LRS]+)$} [get_property $cell ref_name] -> size flavour]} {
        continue
      }
      set output [get_pins -of_objects $cell -filter "direction==output"]
      if {[llength $output] != 1 || [llength [get_property $output clocks]] == 0} {
        continue
      }
      set worst 0.0
      foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
      if {$worst <= $target} {
        continue
      }
      foreach ladder $ladders {
        set step [lsearch -exact $ladder $size]
        if {$step >= 0 && $step + 1 < [llength $ladder]} {
          set bigger [get_lib_cells -quiet */[lindex $ladder [expr {$step + 1}]]_$flavour]
          if {[llength $bigger] > 0} {
            replace_cell $cell [lindex $bigger 0]
            incr resized
            incr total
          }
        }
      }
    }
    puts "clock slew round $round: $resized tree cells upsized"
    if {$resized == 0} {
      break
    }
    if {$estimate} {
      estimate_parasitics -placement
    }
  }
  return $total
}

# ROOT MUX BUFFERS
proc buffer_root_muxes {cell} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![string match *clock_mux.u_select [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] < 3} {
      continue
    }
    lassign [pin_location [$inst findITerm Y]] x y
    set name [string map {. _} [$inst getName]]_root
    # The mux is dont_touch, so it is released while the buffer goes in after it.
    $inst setDoNotTouch 0
    insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name $name -net_name ${name}_net \
      -location [list [expr {$x / double($::trunk_dbu)}] [expr {$y / double($::trunk_dbu)}]]
    $inst setDoNotTouch 1
    puts "root buffer after [$inst getName] for [expr {[llength [$net getITerms]] - 1}] loads"
  }
}
