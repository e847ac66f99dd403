set model_path $::env(COMPARE_MODEL)
# Inputs are driven with this slew and outputs carry this load, between the tables' points, where the
# model's interpolation errs most.
set slew $::env(COMPARE_SLEW)
set load $::env(COMPARE_LOAD)
set extraction_tolerance $::env(COMPARE_EXTRACTION_TOLERANCE)
set rounding 0.01 ;# the model's values are written to 0.01 ps

foreach path [concat $::env(COMPARE_LIBS) $model_path $::env(COMPARE_NETLIST) $::env(COMPARE_SPEF) $::env(COMPARE_SDC)] {
  if {![file readable $path]} {
    puts "FAIL cannot read $path"
    exit 1
  }
}

# MODEL
set templates {}
set arcs {}
set pin_capacitance {}
set model [open $model_path]
set depth 0
while {[gets $model line] >= 0} {
  if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> name]} {
    set template $name
  } elseif {[regexp {^\s*(index_[12])\("([^"]*)"\)} $line -> index values] && $depth == 2} {
    dict set templates $template $index [split $values ,]
  } elseif {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
  } elseif {[regexp {^\s*capacitance : ([\d.]+)} $line -> capacitance]} {
    dict set pin_capacitance $pin $capacitance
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
  } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\((\w+)\)} $line -> table table_template]} {
    set rows {}
    set text ""
  } elseif {[info exists rows] && [regexp {values\(|^\s*"} $line]} {
    append text $line
    if {[string match {*);*} $line]} {
      foreach row [regexp -all -inline {"[^"]*"} $text] {
        lappend rows [split [string trim $row \"] ,]
      }
      dict set group tables $table [list $table_template $rows]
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
  puts "FAIL $model_path: no timing groups read"
  exit 1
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
  lassign $table template rows
  if {$template eq "scalar"} {
    return [list [lindex $rows 0 0] 0.0]
  }
  set index_1 [dict get $::templates $template index_1]
  if {[llength $rows] == 1 && [llength [lindex $rows 0]] == [llength $index_1]} {
    return [along $index_1 [lindex $rows 0] $first]
  }
  set index_2 [dict get $::templates $template index_2]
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
foreach group $arcs {
  dict with group {
    if {$type in {setup_rising hold_rising}} {
      set_input_delay 0 -clock $related -add_delay [get_ports $pin]
    } elseif {$type eq "rising_edge"} {
      set_output_delay 0 -clock $related -add_delay [get_ports $pin]
    }
  }
}

proc picoseconds {seconds} {
  expr {$seconds * 1e12}
}

# Setup and hold at the pin from the worst path that the related clock captures
proc constraint_at {pin related edge side} {
  set ends [find_timing_paths -${edge}_from [get_ports $pin] -to [get_clocks $related] -path_delay $side -group_path_count 1]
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
  set ends [find_timing_paths -from [get_clocks $related] -${edge}_to [get_ports $pin] -path_delay $side -group_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  return [picoseconds [[lindex $ends 0] data_arrival_time]]
}

# {edge side} latency, from the report's latency lines
proc clock_latencies {clock} {
  with_output_to_variable text [list report_clock_latency -clock $clock]
  set found {}
  foreach line [split $text "\n"] {
    regexp {^(rise|fall) -> } $line -> edge
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$} $line -> min max]} {
      dict set found "$edge min" $min
      dict set found "$edge max" $max
    }
  }
  return $found
}

# COMPARISON
# Constraint arcs carry the level's derates, since a reader applies none to a check. Delay arcs are read
# without them, since the reader derates cell delays itself. Each arc is first read from the slack at its
# pin, and an arc outside its tolerance is read again from its worst path to or from the related clock.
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

set kinds {setup_rising setup hold_rising hold max_clock_tree_path insertion_max min_clock_tree_path insertion_min}
set rows {}
set skipped {}
set measured {}
foreach derated {1 0} {
  if {!$derated} {
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
  }
  foreach group $arcs {
    dict with group {}
    if {$type in {min_pulse_width minimum_period}} {
      if {$derated} {
        dict incr skipped $type
      }
      continue
    }
    if {$type ne "rising_edge" && ![dict exists $kinds $type]} {
      if {$derated} {
        lappend rows [list "$pin $type" $related - - - - "cannot read"]
      }
      continue
    }
    set delay_arc [expr {$type in {rising_edge max_clock_tree_path min_clock_tree_path}}]
    if {$delay_arc == $derated} continue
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
        set key "$edge [string range $kind 10 end]"
        set layout [expr {[dict exists $measured $pin $key] ? [dict get $measured $pin $key] : ""}]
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
