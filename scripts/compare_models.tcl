set model_path $::env(COMPARE_MODEL)
set block_models [expr {[info exists ::env(COMPARE_BLOCK_MODELS)] ? $::env(COMPARE_BLOCK_MODELS) : {}}]
# Inputs are driven with this slew and outputs carry this load, between the tables' points, where the
# model's interpolation errs most.
set slew $::env(COMPARE_SLEW)
set load $::env(COMPARE_LOAD)
set extraction_tolerance $::env(COMPARE_EXTRACTION_TOLERANCE)
set rounding 0.01 ;# the model's values are written to 0.01 ps

foreach path [concat $::env(COMPARE_LIBS) $model_path $block_models $::env(COMPARE_NETLIST) $::env(COMPARE_SPEF) $::env(COMPARE_SDC)] {
  if {![file readable $path]} {
    puts "FAIL cannot read $path"
    exit 1
  }
}

# MODELS
# {cell NAME arcs {{pin related type early tables} ...} capacitance {pin fF}}, each table as {index_1 index_2 rows}
proc read_model {path} {
  set templates {}
  set arcs {}
  set capacitance {}
  set cell ""
  set pin ""
  set depth 0
  set model [open $path]
  while {[gets $model line] >= 0} {
    if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} {
      dict set templates $template {index_1 {} index_2 {}}
    } elseif {[regexp {^\s*(index_[12])\("([^"]*)"\)} $line -> index values] && $depth == 2} {
      dict set templates $template $index [split $values ,]
    } elseif {[regexp {^\s*cell\s*\("?([^")]+)"?\)} $line -> cell]} {
    } elseif {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
    } elseif {[regexp {^\s*bus\(} $line]} {
      # A bus group's own capacitance line precedes its pins, and would otherwise overwrite the pin before it.
      set pin ""
    } elseif {[regexp {^\s*capacitance : ([\d.]+)} $line -> value]} {
      if {$pin ne ""} {
        dict set capacitance $pin $value
      }
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set group [dict create pin $pin related "" type "" early 0 tables {}]
      set group_depth $depth
    } elseif {[regexp {^\s*related_pin : "([^"]*)"} $line -> related]} {
      dict set group related $related
    } elseif {[regexp {^\s*timing_type : (\w+)} $line -> type]} {
      dict set group type $type
    } elseif {[regexp {^\s*sdf_cond : } $line]} {
      # The early times stand in the group with an sdf_cond.
      dict set group early 1
    } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\((\w+)\)} $line -> table template]} {
      set rows {}
      set text ""
    } elseif {[info exists rows] && [regexp {values\(|^\s*"} $line]} {
      append text $line
      if {[string match {*);*} $line]} {
        foreach row [regexp -all -inline {"[^"]*"} $text] {
          lappend rows [split [string trim $row \"] ,]
        }
        set indices [expr {$template eq "scalar" ? {index_1 {} index_2 {}} : [dict get $templates $template]}]
        dict set group tables $table [list [dict get $indices index_1] [dict get $indices index_2] $rows]
        unset rows
      }
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {[info exists group] && $depth == $group_depth} {
      lappend arcs $group
      unset group
    }
  }
  close $model
  if {![llength $arcs]} {
    puts "FAIL $path: no timing groups read"
    exit 1
  }
  return [dict create cell $cell arcs $arcs capacitance $capacitance]
}

# Linear interpolation in one index, with the bound on its error from the second differences nearby
proc interval {points value} {
  for {set i 0} {$i < [llength $points] - 2} {incr i} {
    if {$value <= [lindex $points $i+1]} break
  }
  return $i
}

proc along {points values value} {
  set i [interval $points $value]
  lassign [lrange $points $i $i+1] low high
  lassign [lrange $values $i $i+1] at_low at_high
  set fraction [expr {double($value - $low) / ($high - $low)}]
  set curvature 0.0
  foreach first [list [expr {$i - 1}] $i] {
    if {$first < 0 || $first + 2 >= [llength $points]} continue
    lassign [lrange $points $first $first+2] x0 x1 x2
    lassign [lrange $values $first $first+2] y0 y1 y2
    set second [expr {2.0 * (($y2 - $y1) / ($x2 - $x1) - ($y1 - $y0) / ($x1 - $x0)) / ($x2 - $x0)}]
    set curvature [expr {max($curvature, abs($second))}]
  }
  set bound [expr {($high - $low) ** 2 / 8.0 * $curvature}]
  return [list [expr {$at_low + $fraction * ($at_high - $at_low)}] $bound]
}

# Value and interpolation bound of a table at index_1 = first and index_2 = second
proc look_up {table first second} {
  lassign $table index_1 index_2 rows
  if {![llength $index_1]} {
    return [list [lindex $rows 0 0] 0.0]
  }
  if {![llength $index_2]} {
    return [along $index_1 [lindex $rows 0] $first]
  }
  set column {}
  set bound 0.0
  foreach row $rows {
    lassign [along $index_2 $row $second] value row_bound
    lappend column $value
    set bound [expr {max($bound, $row_bound)}]
  }
  lassign [along $index_1 $column $first] value column_bound
  return [list $value [expr {$bound + $column_bound}]]
}

set model [read_model $model_path]
set arcs [dict get $model arcs]
set pin_capacitance [dict get $model capacitance]

# Insertion inside each hardened block: {cell {pin {min|max {rise|fall table}}}}
set block_insertion {}
foreach path $block_models {
  set block [read_model $path]
  foreach group [dict get $block arcs] {
    switch [dict get $group type] {
      min_clock_tree_path { set side min }
      max_clock_tree_path { set side max }
      default { continue }
    }
    dict for {table entry} [dict get $group tables] {
      set edge [expr {$table eq "cell_rise" ? "rise" : "fall"}]
      dict set block_insertion [dict get $block cell] [dict get $group pin] $side $edge $entry
    }
  }
}

# LAYOUT
foreach lib $::env(COMPARE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(COMPARE_NETLIST)
link_design $::env(COMPARE_TOP)
read_spef $::env(COMPARE_SPEF)

# The hand-off constraints without their port delays and drivers, since every arc is measured from the pin.
# A Liberty arc carries no path exception, so the exceptions go too: the reader takes them from the hand-off SDC.
set handoff [open $::env(COMPARE_SDC)]
set constraints [open $::env(COMPARE_WORK)/constraints.sdc w]
set dropping 0
while {[gets $handoff line] >= 0} {
  if {[regexp {^(set_input_delay|set_output_delay|set_driving_cell|set_load|set_false_path|set_max_delay|set_min_delay|set_multicycle_path)\M} $line]} {
    set dropping 1
  }
  if {!$dropping} {
    puts $constraints $line
  }
  if {![string match {*\\} $line]} {
    set dropping 0
  }
}
close $handoff
close $constraints
read_sdc $::env(COMPARE_WORK)/constraints.sdc

# Uncertainty belongs to the reader of the model, not to its arcs.
foreach clock [all_clocks] {
  set_clock_uncertainty 0 $clock
}
set_input_transition $slew [all_inputs]
set_load $load [all_outputs]

proc picoseconds {seconds} {
  expr {$seconds * 1e12}
}

# Setup and hold at the pin from the worst path that the related clock captures
proc constraint_at {pin related edge side} {
  set ends [find_timing_paths -${edge}_from [get_ports $pin] -to [get_clocks $related] -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return ""
  }
  set end [lindex $ends 0]
  set arrival [picoseconds [$end data_arrival_time]]
  set latency [picoseconds [$end target_clk_delay]]
  set margin [picoseconds [$end margin]]
  if {$side eq "max"} {
    return [expr {$arrival + $margin - $latency}]
  }
  return [expr {$latency + $margin - $arrival}]
}

proc output_delay_at {pin related edge side} {
  set ends [find_timing_paths -from [get_clocks $related] -${edge}_to [get_ports $pin] -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return ""
  }
  return [picoseconds [[lindex $ends 0] data_arrival_time]]
}

# {edge {min|max latency}} over the clock's sinks. A sink on a hardened block adds the insertion of the
# block's own model at the slew that reaches it.
proc clock_latencies {clock} {
  set edges [lmap time [[lindex [get_clocks $clock] 0] waveform] {picoseconds $time}]
  set found {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    # A block's other clock pins come along with the one that this clock reaches.
    if {$clock ni [lmap reaching [get_property $pin clocks] {get_name $reaching}]} continue
    set cell [get_property [$pin instance] ref_name]
    set name [get_property $pin lib_pin_name]
    foreach edge {rise fall} edge_time $edges {
      foreach side {min max} {
        set latency [expr {[get_property $pin arrival_${side}_$edge] - $edge_time}]
        if {[dict exists $::block_insertion $cell $name $side $edge]} {
          set table [dict get $::block_insertion $cell $name $side $edge]
          set latency [expr {$latency + [lindex [look_up $table [get_property $pin slew_${side}_$edge] 0] 0]}]
        }
        if {![dict exists $found $edge $side] || ($side eq "min" ? $latency < [dict get $found $edge $side] : $latency > [dict get $found $edge $side])} {
          dict set found $edge $side $latency
        }
      }
    }
  }
  return $found
}

proc from_slack {pin related kind edge} {
  set side [expr {$kind in {setup output_max} ? "max" : "min"}]
  set slack [get_property [get_ports $pin] slack_${side}_$edge]
  if {$slack eq "" || abs($slack) > 1e20} {
    return ""
  }
  set period [get_property [get_clocks $related] period]
  return [expr {$side eq "max" ? $period - $slack : ($kind eq "hold" ? -$slack : $slack)}]
}

proc from_path {pin related kind edge} {
  switch $kind {
    setup { return [constraint_at $pin $related $edge max] }
    hold { return [constraint_at $pin $related $edge min] }
    output_max { return [output_delay_at $pin $related $edge max] }
    output_min { return [output_delay_at $pin $related $edge min] }
  }
}

# COMPARISON
# Constraint arcs carry the level's derates, since a reader applies none to a check. Delay arcs are read
# without them, since the reader derates cell delays itself. A pin with arcs against several clocks gets
# its delay against one clock at a time, so that each path starts on the clock of its arc. Each arc is
# first read from the slack at its pin, and an arc outside its tolerance is read again from its worst path.
set kinds {setup_rising setup hold_rising hold max_clock_tree_path insertion_max min_clock_tree_path insertion_min}
set rows {}
set skipped {}
set measured {}
set clocks_of {}
set passes {}
foreach group $arcs {
  dict with group {}
  if {$type in {min_pulse_width minimum_period}} {
    dict incr skipped $type
  } elseif {$type ne "rising_edge" && ![dict exists $kinds $type]} {
    lappend rows [list "$pin $type" $related - - - - "cannot read"]
  } elseif {$type in {max_clock_tree_path min_clock_tree_path}} {
    dict lappend passes "0 0" $group
  } else {
    if {![dict exists $clocks_of $pin] || $related ni [dict get $clocks_of $pin]} {
      dict lappend clocks_of $pin $related
    }
    set derated [expr {$type ne "rising_edge"}]
    dict lappend passes "$derated [lsearch [dict get $clocks_of $pin] $related]" $group
  }
}

foreach pass [lsort -decreasing -index 0 [lsort -index 1 -integer [dict keys $passes]]] {
  lassign $pass derated position
  if {!$derated} {
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
  }
  foreach group [dict get $passes $pass] {
    dict with group {}
    if {$type in {setup_rising hold_rising}} {
      set_input_delay 0 -clock $related [get_ports $pin]
    } elseif {$type eq "rising_edge"} {
      set_output_delay 0 -clock $related [get_ports $pin]
    }
  }
  foreach group [dict get $passes $pass] {
    dict with group {}
    if {$type eq "rising_edge"} {
      set kind [expr {$early ? "output_min" : "output_max"}]
    } else {
      set kind [dict get $kinds $type]
    }
    if {$kind in {insertion_max insertion_min} && ![dict exists $measured $pin]} {
      dict set measured $pin [clock_latencies $pin]
    }
    dict for {table entry} $tables {
      set edge [expr {$table in {rise_constraint cell_rise} ? "rise" : "fall"}]
      switch $kind {
        setup - hold {
          lassign [look_up $entry $slew $slew] value bound
        }
        output_max - output_min {
          # A reader counts the pin's own capacitance into the load of the model's output, as the layout does its wire.
          lassign [look_up $entry $slew [expr {$load + [dict get $pin_capacitance $pin]}]] value bound
        }
        default {
          lassign [look_up $entry $slew 0] value bound
        }
      }
      set tolerance [expr {$bound + $extraction_tolerance + $rounding}]
      if {$kind in {insertion_max insertion_min}} {
        set side [string range $kind 10 end]
        set layout [expr {[dict exists $measured $pin $edge $side] ? [dict get $measured $pin $edge $side] : ""}]
      } else {
        set layout [from_slack $pin $related $kind $edge]
        if {$layout eq "" || abs($value - $layout) > $tolerance} {
          set layout [from_path $pin $related $kind $edge]
        }
      }
      set name "$pin $kind $edge"
      if {$layout eq ""} {
        lappend rows [list $name $related [format %.2f $value] - - [format %.2f $tolerance] "cannot read"]
        continue
      }
      set difference [expr {$value - $layout}]
      set verdict [expr {abs($difference) <= $tolerance ? "pass" : "FAIL"}]
      lappend rows [list $name $related [format %.2f $value] [format %.2f $layout] [format %+.2f $difference] [format %.2f $tolerance] $verdict]
    }
  }
}

# TABLE
set label "$::env(COMPARE_TOP) $::env(COMPARE_CORNER)"
puts [format "%-48s %-12s %9s %9s %9s %9s  %s" arc clock model layout difference tolerance verdict]
set failed 0
set worst {}
foreach row [lsort -index 0 $rows] {
  puts [format "%-48s %-12s %9s %9s %9s %9s  %s" {*}$row]
  lassign $row name related value layout difference tolerance verdict
  if {$verdict ne "pass"} {
    incr failed
  }
  set kind [lindex $name 1]
  if {$difference ne "-" && (![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0]))} {
    dict set worst $kind [list $difference $tolerance $name]
  }
}
dict for {type count} $skipped {
  puts "note: $count $type groups are not compared"
}
dict for {kind entry} $worst {
  lassign $entry difference tolerance name
  puts "$label worst $kind: $difference ps (tolerance $tolerance) at $name"
}
if {$failed} {
  puts "FAIL $label: $failed of [llength $rows] arcs over their tolerance or unread"
  exit 1
}
puts "PASS $label: [llength $rows] arcs within their tolerance"
