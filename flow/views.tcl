source $::env(LEVEL_DIR)/../load.tcl
read_db $build/11_fill.odb

set views_dir $build/views
set sources [list $::env(SDC)]
if {[llength [get_cells -quiet scan_lockup_*]] > 0} {
  lappend sources $::env(SCAN_SDC)
}

# PARASITICS
# ASAP7 has one set of extraction rules, so each corner's extraction gives the same RC and only the cells differ.
set ::clock_tree_built 1
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

if {[info exists ::env(VIEW_MODE)]} {
  # HAND-OFF CONSTRAINTS
  # Each mode is read in a session of its own, since read_sdc adds to what is already there. write_sdc drops
  # comments, so every exception is recorded as it is read and written again under the comment above it.
  set mode $::env(VIEW_MODE)
  if {$mode eq "shift"} {
    set sources [list $::env(SHIFT_SDC)]
  }
  set exceptions {}
  foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
    rename $command ::view_$command
    proc $command {args} [string map [list COMMAND $command] {
      lappend ::exceptions [list COMMAND [dict get [info frame -1] cmd] $args]
      uplevel 1 [list ::view_COMMAND {*}$args]
    }]
  }
  foreach path $sources {
    read_sdc $path
  }
  set_propagated_clock [all_clocks]

  # The comment block above a statement, or above its loop or the statements it shares the block with
  proc exception_reason {statement sources} {
    set first [string trim [lindex [split $statement "\n"] 0]]
    foreach path $sources {
      set source_sdc [open $path]
      set lines [split [read $source_sdc] "\n"]
      close $source_sdc
      set row [lsearch -exact [lmap line $lines {string trim $line}] $first]
      if {$row < 0} continue
      set reason {}
      for {set row [expr {$row - 1}]} {$row >= 0} {incr row -1} {
        set line [string trim [lindex $lines $row]]
        if {[string match "#*" $line]} {
          set reason [linsert $reason 0 $line]
        } elseif {[llength $reason] || $line eq ""} {
          break
        }
      }
      return $reason
    }
    return {}
  }

  proc object_names {objects} {
    set getters {Port get_ports Pin get_pins Clock get_clocks Instance get_cells Net get_nets}
    set parts [lmap object $objects {
      format {[%s {%s}]} [dict get $getters [sta::object_type $object]] [get_full_name $object]
    }]
    if {[llength $parts] == 1} {
      return [lindex $parts 0]
    }
    return "\[list [join $parts]\]"
  }

  set raw_path $build/views.$mode.sdc
  write_sdc -no_timestamp $raw_path
  set raw_sdc [open $raw_path]
  set handoff [open $views_dir/$::env(TOP).$mode.sdc w]
  # The banner ahead of current_design names the tool, so it goes.
  set started 0
  set in_exception 0
  while {[gets $raw_sdc line] >= 0} {
    if {[regexp {^current_design\M} $line]} {
      set started 1
    }
    if {[regexp {^(set_false_path|set_max_delay|set_min_delay|set_multicycle_path)\M} $line]} {
      set in_exception 1
    }
    if {$started && !$in_exception} {
      puts $handoff $line
    }
    if {![string match {*\\} $line]} {
      set in_exception 0
    }
  }
  close $raw_sdc

  if {[llength $exceptions]} {
    puts $handoff "###############################################################################"
    puts $handoff "# Exceptions"
    puts $handoff "###############################################################################"
  }
  set last_reason {}
  foreach exception $exceptions {
    lassign $exception command statement arguments
    set reason [exception_reason $statement $sources]
    if {![llength $reason]} {
      error "$command has no written reason: $statement"
    }
    if {$reason ne $last_reason} {
      puts $handoff [join $reason "\n"]
      set last_reason $reason
    }
    set words [lmap argument $arguments {
      expr {[llength $argument] && [sta::is_object [lindex $argument 0]] ? [object_names $argument] : $argument}
    }]
    puts $handoff [join [concat $command $words]]
  }
  close $handoff
  puts "hand-off $mode constraints: [llength $exceptions] exceptions"
  exit
}

# VIEW CONSTRAINTS
# As for the placement views, the driving cells are left out, and test_clk is declared so that the top sees a clock.
set view_path $build/views.$corner.sdc
set view_sdc [open $view_path w]
foreach path $sources {
  set source_sdc [open $path]
  while {[gets $source_sdc line] >= 0} {
    if {![regexp {^\s*set_driving_cell} $line]} {
      puts $view_sdc $line
    }
  }
  close $source_sdc
}
puts $view_sdc {create_clock -name test_clk -period 10000 [get_ports test_clk]}
close $view_sdc
read_sdc $view_path
set_propagated_clock [all_clocks]

# BOUNDARY NETS
# The die less the abstract's edge band, in database units
proc band_inner {band} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  list [expr {[$die xMin] + $band * $dbu}] [expr {[$die yMin] + $band * $dbu}] \
    [expr {[$die xMax] - $band * $dbu}] [expr {[$die yMax] - $band * $dbu}]
}

# Every shape of a net's wires and special wires, vias taken apart into their layers' boxes: {layer x0 y0 x1 y1},
# the layer as a technology layer, in database units
proc net_boxes {net} {
  set boxes {}
  set vias {}
  if {[$net getWire] ne "NULL"} {
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend vias [concat [$shape getViaXY] $via]
      } else {
        lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend vias [concat [$box getViaXY] $via]
      } else {
        lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach entry $vias {
    lassign $entry via_x via_y via
    foreach box [$via getBoxes] {
      lappend boxes [list [$box getTechLayer] [expr {$via_x + [$box xMin]}] [expr {$via_y + [$box yMin]}] \
        [expr {$via_x + [$box xMax]}] [expr {$via_y + [$box yMax]}]]
    }
  }
  return $boxes
}

# Each of a net's boxes on layers of one type that reaches into the edge band, as a layer and a rectangle in
# microns after the given leading words, a line
proc write_band_boxes {out net type inner lead} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach box [net_boxes $net] {
    lassign $box layer x0 y0 x1 y1
    if {[$layer getType] ne $type} {
      continue
    }
    if {$x0 < [lindex $inner 0] || $y0 < [lindex $inner 1] || $x1 > [lindex $inner 2] || $y1 > [lindex $inner 3]} {
      puts $out [format "%s%s %.3f %.3f %.3f %.3f" $lead [$layer getName] [expr {$x0 / double($dbu)}] \
        [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
    }
  }
}

# The metal of each net that has a pin, within the abstract's edge band, one rectangle a line in microns.
# The views target joins it to its pin's port.
proc write_edge_nets {path band} {
  set block [ord::get_db_block]
  set inner [band_inner $band]
  set out [open $path w]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    # A net with two pins would give both ports the same metal.
    if {[llength [$net getBTerms]] != 1} {
      continue
    }
    write_band_boxes $out $net ROUTING $inner "[$bterm getName] "
  }
  close $out
}

# The via cuts of every net within the abstract's edge band, a layer and a rectangle in microns a line.
# The views target adds them to the abstract's obstructions.
proc write_edge_cuts {path band} {
  set block [ord::get_db_block]
  set inner [band_inner $band]
  set out [open $path w]
  foreach net [$block getNets] {
    write_band_boxes $out $net CUT $inner ""
  }
  close $out
}

# The metal of every net within the abstract's edge band, with the pin of a net that has one pin, else "-".
# The views target puts these real shapes back where it clears the obstructions from the pins' end-of-line
# keep-outs.
proc write_edge_metal {path band} {
  set block [ord::get_db_block]
  set inner [band_inner $band]
  set out [open $path w]
  foreach net [$block getNets] {
    set pin -
    if {[$net getSigType] ni {POWER GROUND} && [llength [$net getBTerms]] == 1} {
      set pin [[lindex [$net getBTerms] 0] getName]
    }
    write_band_boxes $out $net ROUTING $inner "$pin "
  }
  close $out
}

# VIEWS
write_timing_model -library_name $::env(TOP)_$corner $views_dir/$::env(TOP).$corner.lib
write_spef $views_dir/$::env(TOP).$corner.spef
if {$corner eq "slow"} {
  # Within 2 um of the edge the abstract keeps the real shapes, so that the top reaches each pin from
  # outside and its vias stay clear of our wires. With every layer closed over the whole block, the pins
  # lay inside the obstruction and the top's router shorted every wire that it brought to them.
  write_abstract_lef -bloat_factor 1 -edge_detail 2.0 $views_dir/$::env(TOP).lef
  write_edge_nets $build/abstract_edge_nets.txt 2.0
  write_edge_cuts $build/abstract_edge_cuts.txt 2.0
  write_edge_metal $build/abstract_edge_metal.txt 2.0
  write_verilog $views_dir/$::env(TOP).v
}
report_worst_slack -max
report_worst_slack -min
