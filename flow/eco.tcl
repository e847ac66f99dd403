# The stage runs in passes. Where a level asks for it, a first pass speeds up the clock paths of late
# registers, so that the shift passes see the trees as they end: done in the functional pass, it left 36
# shift hold misses down to -20.4 ps at the fast corner (run top_s19e). The next passes repair shift hold,
# and the next repairs on the functional constraints from there. The other order lost 8 ps of
# functional setup to the shift pass's new wires (run top_shift). A last pass pads the outputs that the
# flat timing of both levels finds short of hold.
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
source $::env(LEVEL_DIR)/settings.tcl
set build $::env(BUILD)
set shift_pass [expr {[info exists eco_shift_rounds] && $eco_shift_rounds > 0}]
set tree_pass [info exists eco_insertion_target]
set routed_db [expr {$tree_pass ? "10_eco_tree.odb" : "10_detail_route.odb"}]
if {$mode eq "tree" && !$tree_pass} {
  puts "No tree pass at this level"
  exit
}
if {$mode eq "shift" && !$shift_pass} {
  puts "No shift rounds at this level"
  exit
}
if {$mode eq "flat" && !$shift_pass} {
  file copy -force $build/10_eco_func.odb $build/10_eco.odb
  puts "No flat pass at this level"
  exit
}
# Shift hold is repaired one corner a session. With both corners loaded, the tester ports' budgets counted
# from a register that sat near the mean arrival of neither corner, and the pass left a client output 3.2 ps
# short of hold at the fast corner, where it had read 10.5 ps (run top_s14d).
set repair_corners {slow fast}
switch $mode {
  shift {
    set repair_corners [list $::env(ECO_CORNER)]
    set input_db [expr {$::env(ECO_CORNER) eq "fast" ? $routed_db : "10_eco_shift_fast.odb"}]
    set output_db [expr {$::env(ECO_CORNER) eq "fast" ? "10_eco_shift_fast.odb" : "10_eco_shift.odb"}]
  }
  flat {
    set input_db 10_eco_func.odb
    set output_db 10_eco.odb
  }
  tree {
    set repair_corners {slow}
    set input_db 10_detail_route.odb
    set output_db 10_eco_tree.odb
  }
  default {
    set input_db [expr {$shift_pass ? "10_eco_shift.odb" : $routed_db}]
    set output_db 10_eco_func.odb
  }
}
# Port budgets count from the built tree, as the constraints find it.
set ::clock_tree_built 1
source $::env(LEVEL_DIR)/../load.tcl
set_propagated_clock [all_clocks]

# ROUTED TIMING
# The repairs before routing worked on estimates. At the top, hold buffers that global routing's estimate
# asked for on the configuration response path cost 52 ps of setup once routed, where hold kept 147 ps
# (run top_eco). This stage repairs on the routed wires' extraction, one for both corners as in the final check.
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min

# REPAIR
# Each round repairs on the last extraction, routes the changed nets again and extracts anew, since a
# repaired path reads differently once routed. Rounds stop when all is met or a round gains nothing.
set block [ord::get_db_block]
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
# HELD NETS
# The scan enable and test mode trees are constant under both modes' case analysis, so the repairs read no
# slew on them, while sign-off reads their slew with the case lifted: 39 scan enable pins at 0.3225 ns
# against 0.32 ns after routing (run top_round2). With the case lifted, each buffer in those trees whose loads
# see more than the target takes the next size up, until none does or no larger size is left.
proc upsize_held_drivers {ports value target} {
  set ladder {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  unset_case_analysis [get_ports $ports]
  set total 0
  for {set round 0} {$round < 6} {incr round} {
    set nets [get_nets -of_objects [get_ports $ports]]
    set drivers {}
    while {[llength $nets] > 0} {
      set next {}
      foreach net $nets {
        foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
          set cell [get_cells -of_objects $pin]
          if {[string match BUFx* [get_property $cell ref_name]]} {
            lappend drivers $cell
            lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
          }
        }
      }
      set nets $next
    }
    set resized 0
    foreach cell $drivers {
      if {![regexp {^(BUFx[0-9a-z]+)_(ASAP7_75t_[LRS]+)$} [get_property $cell ref_name] -> size flavour]} {
        continue
      }
      set worst 0.0
      set output [get_pins -of_objects $cell -filter "direction==output"]
      foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
      set step [lsearch -exact $ladder $size]
      if {$worst <= $target || $step < 0 || $step + 1 >= [llength $ladder]} {
        continue
      }
      set bigger [get_lib_cells -quiet */[lindex $ladder [expr {$step + 1}]]_$flavour]
      if {[llength $bigger] > 0} {
        puts [format "%s: %s to %s for %.1f ps at its loads" [get_full_name $cell] $size [lindex $ladder [expr {$step + 1}]] $worst]
        replace_cell $cell [lindex $bigger 0]
        incr resized
        incr total
      }
    }
    if {$resized == 0} {
      break
    }
  }
  set_case_analysis $value [get_ports $ports]
  return $total
}

# OUTPUT HOLD
# The client ports' buffers and both their nets are dont_touch, so the hold repair passes over the outputs
# behind them, and in shift a client output that the two-corner pass had left at 10.5 ps met hold by 3.9 ps
# at the fast corner alone (run top_s14d). Such an output gets a delay buffer ahead of its port buffer,
# beside it, and the next one if that was not enough.
proc pad_output {name step cell} {
  set block [ord::get_db_block]
  set port_net [get_nets -of_objects [get_ports $name]]
  set port_buffer [get_cells -of_objects [get_pins -of_objects $port_net -filter "direction==output"]]
  if {![string match BUF* [get_property $port_buffer ref_name]]} {
    return 0
  }
  set buffer_input [get_pins -of_objects $port_buffer -filter "direction==input"]
  set inner [$block findNet [get_full_name [get_nets -of_objects $buffer_input]]]
  set port_inst [$block findInst [get_full_name $port_buffer]]
  set location [$port_inst getLocation]
  set dbu [$block getDbUnitsPerMicron]
  $inner setDoNotTouch 0
  $port_inst setDoNotTouch 0
  set base [string map {[ _ ] _} $name]_hold$step
  insert_buffer -buffer_cell $cell -load_pins $buffer_input -buffer_name $base -net_name $base \
    -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
  $inner setDoNotTouch 1
  $port_inst setDoNotTouch 1
  # Later passes must keep it.
  set padding [[[$port_inst findITerm A] getNet] getFirstOutput]
  [$padding getInst] setDoNotTouch 1
  [[$port_inst findITerm A] getNet] setDoNotTouch 1
  return 1
}

# The north gap row holds the client port buffers over 76% of its length, so padding can go only so far
# there. In run top_s19c 340 output pads overfilled it, legalization set 241 of them up to 108 um from
# their port buffers, and the long wires behind them missed functional setup by 200 ps. A port buffer that
# misses output hold first becomes the hold cell of its threshold, which is slower and no wider.
proc slow_port_buffer {name} {
  set block [ord::get_db_block]
  set port_net [get_nets -of_objects [get_ports $name]]
  set port_buffer [get_cells -of_objects [get_pins -of_objects $port_net -filter "direction==output"]]
  if {![regexp {^BUFx[0-9]+_ASAP7_75t_(.+)$} [get_property $port_buffer ref_name] -> flavour]} {
    return 0
  }
  set port_inst [$block findInst [get_full_name $port_buffer]]
  $port_inst setDoNotTouch 0
  replace_cell $port_buffer HB1xp67_ASAP7_75t_$flavour
  $port_inst setDoNotTouch 1
  return 1
}

proc pad_output_hold {margin cell} {
  set padded 0
  set slowed 0
  foreach path [find_timing_paths -path_delay min -to [all_outputs] -group_path_count 5000 -endpoint_path_count 1 \
                  -slack_max $margin] {
    incr slowed [slow_port_buffer [get_full_name [get_property $path endpoint]]]
  }
  if {$slowed} {
    puts "output hold: $slowed port buffers under [format %.1f $margin] ps made hold cells"
  }
  for {set step 1} {$step <= 3} {incr step} {
    set count 0
    foreach path [find_timing_paths -path_delay min -to [all_outputs] -group_path_count 5000 -endpoint_path_count 1 \
                    -slack_max $margin] {
      incr count [pad_output [get_full_name [get_property $path endpoint]] $step $cell]
    }
    if {$count == 0} {
      break
    }
    puts "output hold step $step: $count outputs under [format %.1f $margin] ps padded"
    incr padded $count
  }
  return $padded
}

# DATA SLEW
# Routed wires can be longer than the placement's estimate: in run top_s16g a BUFx6f drove a detoured wire to
# u_ingress.u_calendar.table_enable[0][9] at 413 ps of slew against the library's 320 ps, and sign-off's
# electrical check failed there and at one more pin. Each load pin over its limit gets a buffer halfway
# along the straight line from its driver, which halves the wire that it sees.
proc slew_violators {} {
  with_output_to_variable text {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return $pins
}

proc split_slew_wires {pins cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  foreach name $pins {
    set pin [get_pins -quiet [string map {[ {\[} ] {\]}} $name]]
    set driver [expr {[llength $pin] ? [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] : {}}]
    if {![llength $pin] || [get_property $pin direction] ne "input" || [llength $driver] != 1} {
      puts "slew at $name: no single driver found"
      continue
    }
    # In a clock tree a new buffer would add a stage: one copy of a BUFx24 put 68 um before a core_clk
    # tree buffer took the tree's insertion from 639.6 to 662.8 ps, over 650 (run top_s16j). Where the
    # driver is a repeater with this one load, it moves halfway between its own driver and the load, so
    # that its two wires share the length.
    set driver_cell [get_cells -of_objects $driver]
    if {[llength [get_property $pin clocks]]} {
      set feed [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -of_objects $driver_cell -filter "direction==input"]] \
        -filter "direction==output"]
      set loads [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction==input"]
      set load_cell [get_cells -of_objects $pin]
      # A driver of several loads gives a far tree buffer among them its own way: the buffer moves halfway
      # towards the driver, which shortens the shared wire. In run top_s18c one BUFx24 drove four leaves of
      # a clock gate's seven registers over 147 um, and the farthest leaf saw 84.4 ps.
      if {[llength $loads] > 1 && [string match BUFx* [get_property $load_cell ref_name]]} {
        set from [[$block findInst [get_full_name $driver_cell]] getLocation]
        set leaf [$block findInst [get_full_name $load_cell]]
        set to [$leaf getLocation]
        $leaf setLocation [expr {round(([lindex $from 0] + [lindex $to 0]) / 2.0)}] [expr {round(([lindex $from 1] + [lindex $to 1]) / 2.0)}]
        $leaf setPlacementStatus PLACED
        incr added
        continue
      }
      if {![string match BUFx* [get_property $driver_cell ref_name]] || [llength $loads] != 1 || [llength $feed] != 1} {
        puts "slew at $name: clock tree wire whose driver is no repeater of one load"
        continue
      }
      set spot [repeater_spot [get_cells -of_objects $feed] $pin]
      set repeater [$block findInst [get_full_name $driver_cell]]
      $repeater setLocation {*}$spot
      $repeater setPlacementStatus PLACED
      incr added
      continue
    }
    set from [[$block findInst [get_full_name $driver_cell]] getLocation]
    set to [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getLocation]
    set x [expr {([lindex $from 0] + [lindex $to 0]) / 2.0 / $dbu}]
    set y [expr {([lindex $from 1] + [lindex $to 1]) / 2.0 / $dbu}]
    set base slew_split[incr ::slew_splits]
    # A kept load, such as an output's hold pad, and its kept wire are released for the insertion only, and
    # the new buffer is kept with them. In run top_s19c a pad 60 um from its partition pin saw 1,153 ps.
    set load [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set wire [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    set kept [list [$load isDoNotTouch] [$wire isDoNotTouch]]
    $load setDoNotTouch 0
    $wire setDoNotTouch 0
    insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name $base -net_name $base -location [list $x $y]
    $load setDoNotTouch [lindex $kept 0]
    $wire setDoNotTouch [lindex $kept 1]
    if {[lsearch $kept 1] >= 0} {
      set_dont_touch [get_cells $base]
    }
    incr added
  }
  return $added
}
set slew_splits 0

# CLOCK-PATH SLEW AND SUPPLY
# A repeater at the top of the size ladder can still miss the clock-path target when it stands far from its
# one load: a BUFx24 SRAM clock buffer 59.8 um from a deskew macro's wclk gave it 64.5 ps against 60 at the
# slow corner (run top_s23a). Such repeaters also draw their current where they stand, at the tree leaf
# that feeds them: there two of them and the leaf sat at the west end of an 11 um rail stretch between
# macros and dropped 2.03% on VSS. Each BUFx24 repeater of one clock pin that misses the target, or stands
# farther than the reach from it, is passed to the split above, which moves it halfway between its own
# driver and the load. Where that point lies on a macro, it takes the point nearest halfway along the line
# that lies off every macro: in run top_s25a the feeds of the ingress data macros stood in one channel and
# their pins at the top of the next, the halfway points fell on the macros between, and the legalizer put
# three repeaters back beside their feed, 113 um from the pin (94.6 ps).
proc macro_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc repeater_spot {feed_cell load_pin} {
  set block [ord::get_db_block]
  set halo [expr {2 * [$block getDbUnitsPerMicron]}]
  set from [[$block findInst [get_full_name $feed_cell]] getLocation]
  set to [[$block findInst [get_full_name [get_cells -of_objects $load_pin]]] getLocation]
  set pin [[$block findInst [get_full_name [get_cells -of_objects $load_pin]]] findITerm [get_property $load_pin lib_pin_name]]
  lassign [$pin getAvgXY] found x y
  if {$found} {
    set to [list $x $y]
  }
  if {![info exists ::macro_boxes]} {
    set ::macro_boxes [macro_boxes]
  }
  foreach share {0.5 0.6 0.4 0.7 0.3 0.8 0.2 0.9 0.1} {
    set x [expr {round([lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0]))}]
    set y [expr {round([lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1]))}]
    set free 1
    foreach box $::macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 - $halo && $x < $x1 + $halo && $y > $y0 - $halo && $y < $y1 + $halo} {
        set free 0
        break
      }
    }
    if {$free} {
      return [list $x $y]
    }
  }
  return [list [expr {round(([lindex $from 0] + [lindex $to 0]) / 2.0)}] [expr {round(([lindex $from 1] + [lindex $to 1]) / 2.0)}]]
}

proc far_clock_loads {target reach} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set loads {}
  foreach cell [get_cells -quiet -filter "ref_name=~BUFx24_*"] {
    set output [get_pins -of_objects $cell -filter "direction==output"]
    if {[llength [get_property $output clocks]] == 0} {
      continue
    }
    set pins [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction==input"]
    if {[llength $pins] != 1} {
      continue
    }
    set feed [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]] \
      -filter "direction==output"]
    if {[llength $feed] != 1} {
      continue
    }
    set block [ord::get_db_block]
    set at [[$block findInst [get_full_name $cell]] getLocation]
    set to [[$block findInst [get_full_name [get_cells -of_objects $pins]]] getLocation]
    set distance [expr {(abs([lindex $at 0] - [lindex $to 0]) + abs([lindex $at 1] - [lindex $to 1])) / double($dbu)}]
    # A repeater already at its spot is left where it is.
    set spot [repeater_spot [get_cells -of_objects $feed] $pins]
    set moved [expr {(abs([lindex $at 0] - [lindex $spot 0]) + abs([lindex $at 1] - [lindex $spot 1])) / double($dbu)}]
    if {$moved > 2.0 && ([get_property $pins slew_max] > $target || $distance > $reach)} {
      lappend loads [get_full_name $pins]
    }
  }
  return $loads
}

# GRAY BUS SPREAD
# A lane's write pointer crosses 165 to 195 um to its synchronizer, and each bit of that wire is buffered
# on its own, ahead of the synchronizer's reset gate or behind it. In run top_s16e the bits of one pointer
# took 199.0 to 375.6 ps at the fast corner, 176.2 ps apart against the specification's 150. Here the
# bits of each Gray bus that arrive early at their first stage, at either corner, get delay buffers beside
# that stage until the bus lies within the target. The delay is taken from the pointer's clock pin, as the
# 700 ps bound counts it, since the two latencies differ little within one region.
set gray_spread_target 100 ;# ps at each corner, to leave room for the latencies that the crossing report counts
set gray_step {slow 25 fast 14} ;# ps, the most one BUFx2 adds there, so that a bit is not padded past the others

proc gray_buses {} {
  set buses {}
  foreach cell [all_registers -cells] {
    set name [string map {\\ {}} [get_full_name $cell]]
    if {[regexp {^(.*)\.u_sync_(wr|rd)_gray\.stage1\[(\d+)\]} $name -> owner side bit]} {
      dict set buses $owner.${side}_gray $bit stage $cell
    } elseif {[regexp {^(.*)\.(wr|rd)_gray\[(\d+)\]} $name -> owner side bit]} {
      dict set buses $owner.${side}_gray $bit pointer $cell
    }
  }
  return $buses
}

# The delay of each bit from its pointer's clock pin to its first stage's D pin: {bus {bit {corner ps}}}
proc gray_delays {} {
  set delays {}
  dict for {bus bits} [gray_buses] {
    dict for {bit cells} $bits {
      if {![dict exists $cells pointer] || ![dict exists $cells stage]} {
        continue
      }
      set from [get_pins -of_objects [dict get $cells pointer] -filter "is_register_clock == 1"]
      set to [get_pins -of_objects [dict get $cells stage] -filter "name == D"]
      foreach corner $::repair_corners {
        set ends [find_timing_paths -from $from -to $to -path_delay max -corner $corner]
        if {[llength $ends]} {
          dict set delays $bus $bit $corner [expr {[[lindex $ends 0] data_arrival_time] * 1e12}]
        }
      }
    }
  }
  return $delays
}

# Delay buffers for each early bit: {bus {bit count}}. A bit is padded by what it lacks at its worse
# corner, but never past the latest bit of either corner, so that no spread grows.
proc gray_pads {target step} {
  set pads {}
  dict for {bus bits} [gray_delays] {
    set latest {}
    foreach corner $::repair_corners {
      dict set latest $corner [tcl::mathfunc::max {*}[lmap {bit times} $bits {dict get $times $corner}]]
    }
    dict for {bit times} $bits {
      set count 0
      set room 1000
      foreach corner $::repair_corners {
        set early [expr {[dict get $latest $corner] - [dict get $times $corner] - $target}]
        set count [expr {max($count, int(ceil($early / [dict get $step $corner])))}]
        set room [expr {min($room, int(floor(([dict get $latest $corner] - [dict get $times $corner]) / [dict get $step $corner])))}]
      }
      set count [expr {min($count, $room)}]
      if {$count > 0} {
        dict set pads $bus $bit $count
      }
    }
  }
  return $pads
}

proc pad_gray {pads cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  set buses [gray_buses]
  dict for {bus bits} $pads {
    dict for {bit count} $bits {
      set stage [dict get $buses $bus $bit stage]
      set location [[$block findInst [get_full_name $stage]] getLocation]
      for {set step 1} {$step <= $count} {incr step} {
        set base [string map {. _ [ _ ] _} $bus]_${bit}_spread[incr ::gray_padding]
        insert_buffer -buffer_cell $cell -load_pins [get_pins -of_objects $stage -filter "name == D"] -buffer_name $base \
          -net_name $base -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
        incr added
      }
    }
  }
  return $added
}
set gray_padding 0

# MACRO CLOCK PINS
# SRAM clock pins join the register tree, which left four egress data macros 33 to 107 ps ahead of every
# register of the top at the slow corner (run top_s17d), and core_clk's skew across levels then came to
# 159.4 ps against 120. A macro whose clock pin is ahead of the earliest register clock pin of its clock
# gets delay buffers beside that pin, never past that register. The paths out of those macros kept at
# least 164 ps of setup slack, and the paths into them gain what the pads add.
set macro_masters {fakeram* fakeregfile*}
set macro_clock_step 20 ;# ps, at least what one BUFx2 adds beside a macro's clock pin at the slow corner
set macro_clock_pads_max 8 ;# buffers on one pin; a pin further ahead than that is the tree's to mend

proc is_macro_pin {pin} {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  foreach pattern $::macro_masters {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# Delay buffers for each early macro clock pin: {name {pin count}}. Arrivals are in the library's unit, ps.
proc macro_clock_pads {clock step} {
  set earliest {}
  set macro_pins {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set name [get_full_name $pin]
    if {[string match u_port* $name]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[is_macro_pin $pin]} {
      dict set macro_pins $name [list $pin $arrival]
    } elseif {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
  }
  set pads {}
  dict for {name entry} $macro_pins {
    lassign $entry pin arrival
    set count [expr {min($::macro_clock_pads_max, int(floor(($earliest - $arrival) / $step)))}]
    if {$count > 0} {
      dict set pads $name [list $pin $count]
    }
  }
  return $pads
}

# Each buffer goes in next to the pin, so the last one drives the macro's clock pin (25 fF), where even a BUFx8
# left 60.6 ps of clock-path slew against 60 at the slow corner (run top_s17g), and is a BUFx12f.
proc pad_macro_clocks {pads cell last_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  dict for {name entry} $pads {
    lassign $entry pin count
    # At the pin itself: the macro's origin lies at its far corner.
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    lassign [[$inst findITerm [get_property $pin lib_pin_name]] getAvgXY] found x y
    if {!$found} {
      error "$name has no shape to place its delay buffers at"
    }
    for {set step 1} {$step <= $count} {incr step} {
      set base [string map {. _ [ _ ] _ / _} $name]_skew[incr ::macro_clock_padding]
      insert_buffer -buffer_cell [expr {$step == $count ? $last_cell : $cell}] -load_pins $pin -buffer_name $base \
        -net_name $base -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      incr added
    }
  }
  return $added
}
set macro_clock_padding 0

# LATE CLOCK SINKS
# The specification bounds core_clk's insertion at 650 ps across levels, and the top's own registers are
# its latest sinks. In run top_s19d the tree reached u_egress.u_reassembly.stage_block[7][0][63] at 667.8 ps
# through seventeen stages, two of them BUFx4 cells of 40 and 60 ps high in the tree. Each tree buffer
# below BUFx12f on the path to a register over the target becomes a BUFx12f, judged at the slow corner.
proc late_clock_sinks {clock target} {
  set late {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    if {[is_macro_pin $pin] || [get_property $pin arrival_max_rise] <= $target} {
      continue
    }
    lappend late $pin
  }
  return $late
}

proc speed_late_paths {pins} {
  set ladder {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12}
  set resized {}
  foreach pin $pins {
    set node $pin
    for {set depth 0} {$depth < 40} {incr depth} {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $node] -filter "direction==output"]
      if {[llength $driver] != 1} {
        break
      }
      set cell [get_cells -of_objects $driver]
      set name [get_full_name $cell]
      if {[regexp {^(BUFx[0-9a-z]+)_(ASAP7_75t_[LRS]+)$} [get_property $cell ref_name] -> size flavour]} {
        if {[lsearch -exact $ladder $size] >= 0 && ![dict exists $resized $name]} {
          set bigger [get_lib_cells -quiet */BUFx12f_$flavour]
          if {[llength $bigger]} {
            replace_cell $cell [lindex $bigger 0]
            dict set resized $name $size
          }
        }
      } elseif {![string match ICG* [get_property $cell ref_name]] && ![string match INV* [get_property $cell ref_name]]} {
        break
      }
      set node [lindex [get_pins -of_objects $cell -filter "direction==input && name!=ENA && name!=SE"] 0]
    }
  }
  return [dict size $resized]
}

# TEST CLOCK WIRE
# test_clk is no clock in the functional mode, so the repairs held the wire from the partition's test_clk pin
# buffer to its receive clock mux to the data limit only, and that 109 um wire gave the mux 76.6 ps of slew in
# shift against the clock-path limit of 60 ps (run partition_s17a). A load over the target gets a buffer of the
# pin buffer's size halfway along the straight line from its driver.
set test_clock_slew_target 55 ;# ps at the routed extraction, for the 60 ps clock-path limit

proc test_clock_loads {target} {
  set loads {}
  set cells [get_cells -quiet {test_clock_input* test_clock_repeater*}]
  if {![llength $cells]} {
    return {}
  }
  foreach driver [get_pins -of_objects $cells -filter "direction==output"] {
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction==input"] {
      if {[get_property $pin slew_max] > $target} {
        lappend loads $pin
      }
    }
  }
  return $loads
}

proc split_test_clock_wires {loads} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  foreach pin $loads {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
    set from [[$block findInst [get_full_name $driver]] getLocation]
    set to [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getLocation]
    set x [expr {([lindex $from 0] + [lindex $to 0]) / 2.0 / $dbu}]
    set y [expr {([lindex $from 1] + [lindex $to 1]) / 2.0 / $dbu}]
    set base test_clock_repeater[incr ::test_clock_repeaters]
    # The clock mux is kept from the repairs, and is released for the insertion only.
    set load [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set kept [$load isDoNotTouch]
    $load setDoNotTouch 0
    insert_buffer -buffer_cell [get_property $driver ref_name] -load_pins $pin -buffer_name $base -net_name $base \
      -location [list $x $y]
    $load setDoNotTouch $kept
    set_dont_touch [get_cells $base*]
    incr added
  }
  return $added
}
set test_clock_repeaters 0

# FLAT HOLD
# The tester's budgets count from the register nearest the mean clock arrival. Timed flat, with the
# partitions' registers among them, that register was 19 ps later than the one the top finds alone, and
# 8 client outputs that the shift pass had left over its margin missed hold by up to 2.1 ps (run top_s15b).
# The flat timing of the repaired layout lists each output under the margin, and each path into a
# partition under it by the top's pin that drives the partition's input, with its slack at each corner.
# Each gets one delay buffer for every 10 ps that it lacks, ahead of the output's port buffer or of the
# partition's input.
set eco_flat_hold_margin 5 ;# ps, flat, at the router's own extraction as the check reads it

# The partition's input pins that a top pin drives
proc partition_loads {driver partition} {
  set names {}
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $driver]] -filter "direction==input"] {
    if {[get_full_name [get_cells -of_objects $pin]] eq $partition} {
      lappend names [get_property $pin lib_pin_name]
    }
  }
  return $names
}

proc pad_partition_input {partition names step cell} {
  set block [ord::get_db_block]
  set loads [lmap name $names {get_pins $partition/$name}]
  set net [get_nets -of_objects [lindex $loads 0]]
  set db_net [$block findNet [get_full_name $net]]
  set held [$db_net isDoNotTouch]
  $db_net setDoNotTouch 0
  set box [[[$block findInst $partition] findITerm [lindex $names 0]] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set base [string map {[ _ ] _} $partition/[lindex $names 0]]_hold$step
  set base [string map {/ _} $base]
  insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name $base -net_name $base \
    -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  $db_net setDoNotTouch $held
  return 1
}

proc pad_flat_hold {paths margin cell} {
  set worst {}
  foreach path $paths {
    set list [open $path]
    while {[gets $list line] >= 0} {
      if {[regexp {^port (\S+) (-?[0-9.]+)$} $line -> name slack]} {
        set key [list port $name]
      } elseif {[regexp {^pin (\S+) (\S+) (-?[0-9.]+)$} $line -> driver partition slack]} {
        set key [list pin $driver $partition]
      } else {
        error "$path: unparsed line '$line'"
      }
      if {$slack < $margin && (![dict exists $worst $key] || $slack < [dict get $worst $key])} {
        dict set worst $key $slack
      }
    }
    close $list
  }
  set padded 0
  dict for {key slack} $worst {
    set count [expr {min(3, int(floor(($margin - $slack) / 10.0)) + 1)}]
    if {[lindex $key 0] eq "pin"} {
      set names [partition_loads [lindex $key 1] [lindex $key 2]]
      if {![llength $names]} {
        continue
      }
    }
    for {set step 1} {$step <= $count} {incr step} {
      if {[lindex $key 0] eq "port"} {
        incr padded [pad_output [lindex $key 1] flat$step $cell]
      } else {
        incr padded [pad_partition_input [lindex $key 2] $names flat$step $cell]
      }
    }
  }
  puts "flat hold: [dict size $worst] outputs and partition inputs under [format %.1f $margin] ps, $padded delay buffers"
  return $padded
}

set trunk_script $::env(LEVEL_DIR)/clock_trunk.tcl
if {[file exists $trunk_script]} {
  source $trunk_script
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_thread_count $::env(THREADS)

# In shift only hold is repaired: the placement stage's shift repair worked on estimates, and at the top a
# Gray pointer's synchronizer missed its shift hold by 5 ps in sign-off's extraction (run top_channel).
set rounds [expr {$mode eq "shift" ? $eco_shift_rounds : ($mode eq "flat" ? 1 : $eco_rounds)}]
# The top's setup came out at +0.0 ps once its slew and Gray bus repairs were routed (run top_s16h). Sign-off's
# extraction has read setup several ps away from the flow's, so the functional pass repairs setup to a small
# margin, which a level's settings may raise.
set setup_target [expr {$mode ne "func" ? 0 : ([info exists eco_setup_target] ? $eco_setup_target : 5)}] ;# ps
if {$mode eq "shift" && [info exists eco_shift_hold_margin]} {
  set eco_hold_margin $eco_shift_hold_margin
}
for {set round 1} {$round <= $rounds} {incr round} {
  set before {}
  foreach net [$block getNets] {
    dict set before [$net getName] [net_pins $net]
  }
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
  global_route -start_incremental

  # The tree stage sizes the clock trees on estimates, which read their slew lower than the routed wires
  # do. Here each tree cell whose loads see more than the target takes the next size up.
  set upsized 0
  if {$mode eq "func" && [info exists eco_clock_slew_target] && [llength [info procs upsize_clock_drivers]]} {
    set upsized [upsize_clock_drivers $eco_clock_slew_target 0]
  }

  if {$mode eq "func" && [info exists eco_held_slew_target]} {
    incr upsized [upsize_held_drivers {scan_en test_mode} 0 $eco_held_slew_target]
  }
  if {$mode eq "tree"} {
    set late [late_clock_sinks core_clk $eco_insertion_target]
    if {[llength $late]} {
      set faster [speed_late_paths $late]
      puts "ECO round $round ($mode): [llength $late] core_clk registers over [format %.1f $eco_insertion_target] ps, $faster tree buffers made BUFx12f"
      incr upsized $faster
    }
  }

  if {$mode eq "flat"} {
    if {[pad_flat_hold [glob -nocomplain $build/flat_hold.*.txt] $eco_flat_hold_margin BUFx2_ASAP7_75t_R] == 0} {
      break
    }
  }

  set gray_plan [expr {$mode eq "func" ? [gray_pads $gray_spread_target $gray_step] : {}}]
  set macro_plan [expr {$mode eq "func" && $round == 1 ? [macro_clock_pads core_clk $macro_clock_step] : {}}]
  set slew_pins [expr {$mode eq "func" ? [slew_violators] : {}}]
  if {$mode eq "func" && [info exists eco_clock_slew_target]} {
    lappend slew_pins {*}[far_clock_loads $eco_clock_slew_target $eco_clock_repeater_reach]
  }
  set test_clock_plan [expr {$mode eq "func" ? [test_clock_loads $test_clock_slew_target] : {}}]

  # A layout that meets all is passed on as it is. Each repair pads endpoints that meet hold by little,
  # and the router then took 533 nets again and left 14 faults where there was nothing to mend (run top_eco).
  if {$mode eq "tree" && $upsized == 0} {
    puts [format "ECO round %d (%s): no register over the insertion target" $round $mode]
    break
  }
  if {$mode ni {flat tree} && $upsized == 0 && $setup_slack >= $setup_target && $hold_slack >= $eco_hold_margin && ![dict size $gray_plan]
      && ![llength $slew_pins] && ![dict size $macro_plan] && ![llength $test_clock_plan]} {
    puts [format "ECO round %d (%s): setup %.1f ps and hold %.1f ps met, nothing to repair" $round $mode $setup_slack $hold_slack]
    break
  }
  puts [format "ECO round %d (%s): setup %.1f ps, hold %.1f ps, %d clock and held tree cells upsized" $round $mode $setup_slack \
    $hold_slack $upsized]
  if {[dict size $macro_plan]} {
    puts "ECO round $round ($mode): [pad_macro_clocks $macro_plan BUFx2_ASAP7_75t_R BUFx12f_ASAP7_75t_R] delay buffers on macro clock pins: [dict map {name entry} $macro_plan {lindex $entry 1}]"
  }
  if {[llength $test_clock_plan]} {
    puts "ECO round $round ($mode): [split_test_clock_wires $test_clock_plan] test_clk wires split at [join [lmap pin $test_clock_plan {get_full_name $pin}] {, }]"
  }
  if {$mode eq "func" && $setup_slack < $setup_target} {
    repair_timing -setup -setup_margin $setup_target
  }
  if {[dict size $gray_plan]} {
    puts "ECO round $round ($mode): [pad_gray $gray_plan BUFx2_ASAP7_75t_R] delay buffers on Gray bus bits: $gray_plan"
  }
  if {[llength $slew_pins]} {
    puts "ECO round $round ($mode): [split_slew_wires $slew_pins BUFx4_ASAP7_75t_R] wires split or repeaters moved for slew at [join $slew_pins {, }]"
  }
  if {$mode eq "shift"} {
    pad_output_hold $eco_hold_margin BUFx2_ASAP7_75t_R
  }
  # Only true misses are mended here. With the placement stages' margin the repair put 3,371 buffers on
  # 23 scan endpoints that had 3 ps (run top_eco).
  if {$mode ni {flat tree} && $hold_slack < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin
    # The hold buffers lie on paths into the SRAMs' write data, whose 50 ps hold time they serve, and took
    # the setup of two of them to -3.5 ps (run top_branch), so setup is repaired once more.
    if {$mode eq "func"} {
      repair_timing -setup -setup_margin $setup_target
    }
  }
  detailed_placement
  check_placement

  # Nets whose pins changed, moved or were resized lose their wires, and the router takes them again.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [dict get $places $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set changed [$net getName] $net
        }
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
      dict set changed $name $net
    }
  }
  dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO round $round ($mode): [dict size $changed] nets to route again"
  global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt
  detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer -save_guide_updates -verbose 1 -droute_end_iter $route_iterations
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set gained [expr {[sta::worst_slack_cmd max] * 1e12 - $setup_slack}]
  set hold_gained [expr {[sta::worst_slack_cmd min] * 1e12 - $hold_slack}]
  puts [format "ECO round %d (%s): setup %.1f ps and hold %.1f ps after routing" $round $mode [expr {[sta::worst_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
  if {($setup_slack < 0 && $gained <= 0) || ($mode eq "shift" && $hold_gained <= 0)} {
    break
  }
}

# RESULTS
write_db $build/$output_db
if {$mode eq "func" && $shift_pass} {
  write_verilog $build/10_eco_func.v
  write_spef $build/10_eco_func.spef
}
check_wiring
report_worst_slack -max
report_worst_slack -min
