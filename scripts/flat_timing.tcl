# INPUTS
# A missing input is an error, so the session ends with a non-zero status.
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc input_file {name} {
  foreach path [setting $name] {
    if {![file readable $path]} {
      error "$name: cannot read $path"
    }
  }
  return $::env($name)
}

set mode [setting TIMING_MODE]
set corner [setting TIMING_CORNER]
set report_dir [setting TIMING_REPORT_DIR]
file mkdir $report_dir

# The development run on the placed top has no top SPEF. It is asked for by
# name, and its missing annotation still fails the run.
set without_top_spef [expr {[info exists ::env(TIMING_DEV_NO_TOP_SPEF)] && $::env(TIMING_DEV_NO_TOP_SPEF) eq "1"}]

# DESIGN
foreach lib [input_file TIMING_LIBS] {
  read_liberty $lib
}
read_verilog [input_file TIMING_PORT_NETLIST]
read_verilog [input_file TIMING_TOP_NETLIST]
link_design mtna_top

set partitions {}
foreach cell [get_cells u_port*] {
  if {[get_property $cell ref_name] eq "mtna_port"} {
    lappend partitions [get_full_name $cell]
  }
}
if {[llength $partitions] != 8} {
  error "expected 8 partitions of mtna_port, found [llength $partitions]: $partitions"
}

# PARASITICS
if {!$without_top_spef} {
  read_spef [input_file TIMING_TOP_SPEF]
}
set port_spef [input_file TIMING_PORT_SPEF]
foreach partition $partitions {
  read_spef -path $partition $port_spef
}

# CONSTRAINTS
# The scan flops' Liberty checks D against the clock only while SE is 0, and repeats those checks
# without the condition for tools that cannot evaluate one. In shift SE is held at 1, so there only
# the conditional checks are kept: D is then not checked, and SI is. The functional mode keeps both.
if {$mode eq "shift"} {
  set sta_cond_default_arcs_enabled 0
}
# Port budgets count from the built tree, as in the routed stages.
set ::clock_tree_built 1
read_sdc [input_file TIMING_SDC]
set_propagated_clock [all_clocks]

# REPORTS
set failures {}

proc open_report {check title} {
  set ::report [open $::report_dir/$check.$::mode.$::corner.txt w]
  note "$title, mode $::mode, corner $::corner"
  if {$::without_top_spef} {
    fail "development run: the top has no parasitics"
  }
}

proc note {text} {
  puts $::report $text
  puts $text
}

proc fail {text} {
  lappend ::failures $text
  note "FAIL $text"
}

# Warnings that the timer prints while it updates can land in a captured
# report. They are copied to the report and skipped by the parsers.
proc tool_message {line} {
  if {[regexp {^\[(WARNING|INFO) } $line]} {
    note "  $line"
    return 1
  }
  return 0
}

# Arrivals at a pin from the rising edge of each clock, as {clock {early late}},
# over both transitions.
proc arrivals {pin} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  set found {}
  foreach line [split $text "\n"] {
    if {[string trim $line] eq "" || [regexp {^\(\S+ v\) } $line] || [tool_message $line]} {
      continue
    }
    if {![regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock rise_early rise_late fall_early fall_late]} {
      fail "arrival at [get_full_name $pin]: unparsed line '$line'"
      continue
    }
    set early {}
    set late {}
    foreach {low high} [list $rise_early $rise_late $fall_early $fall_late] {
      if {$low ne "---" && $high ne "---"} {
        lappend early $low
        lappend late $high
      }
    }
    if {[llength $early]} {
      dict set found $clock [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
    }
  }
  return $found
}

proc finish {} {
  if {[llength $::failures]} {
    note "FAILED: [llength $::failures] findings"
    close $::report
    exit 1
  }
  note "PASSED"
  close $::report
}

# The clock tree and crossing checks source this file for the design alone.
if {[info exists ::flat_load_only]} {
  return
}

open_report flat_timing "Flat timing"

# ANNOTATION
# Every driver must have parasitics that reach all its loads, top and partition nets alike.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set counts {}
set drivers {}
set kind ""
foreach line [split $annotation "\n"] {
  if {[tool_message $line]} {
    continue
  }
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    dict set counts $kind $count
  } elseif {[string trim $line] eq ""} {
    continue
  } elseif {$kind ne "" && [regexp {^ (\S+)$} $line -> driver]} {
    dict lappend drivers $kind $driver
  } else {
    fail "annotation: unparsed line '$line'"
  }
}

# A driver whose net has no load has nothing to annotate, so it is listed apart.
proc has_loads {name} {
  set pattern [string map {\[ \\[ \] \\] * \\* ? \\?} $name]
  set object [get_pins -quiet $pattern]
  if {![llength $object]} {
    set object [get_ports -quiet $pattern]
  }
  if {![llength $object]} {
    return -1
  }
  # An output pin with no net has no load, though the fanout search walks through its cell.
  set net [get_nets -quiet -of_objects $object]
  if {![llength $net]} {
    return 0
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  expr {[llength $loads] + [llength $outputs] > 0}
}

foreach kind {unannotated {partially unannotated}} {
  if {![dict exists $counts $kind]} {
    fail "annotation: no count of $kind drivers"
    continue
  }
  set listed [expr {[dict exists $drivers $kind] ? [dict get $drivers $kind] : {}}]
  if {[llength $listed] != [dict get $counts $kind]} {
    fail "annotation: [dict get $counts $kind] $kind drivers counted, [llength $listed] named"
  }
  set loaded {}
  set idle 0
  foreach driver $listed {
    switch [has_loads $driver] {
      1 { lappend loaded $driver }
      0 { incr idle }
      default { fail "annotation: driver $driver not found" }
    }
  }
  if {$idle} {
    note "annotation: $idle $kind drivers have no load"
  }
  if {[llength $loaded]} {
    fail "annotation: [llength $loaded] $kind drivers with loads"
    foreach driver [lrange $loaded 0 19] {
      note "  $driver"
    }
  } else {
    note "annotation: no $kind driver with loads"
  }
}

# CONSTRAINT GAPS
# Missing port delays are listed only: the reset pins are asynchronous and the
# scan_out pins carry a bound, not an output delay. Input ports that drive
# nothing have no path to time, and are listed apart.
with_output_to_variable gaps { check_setup -verbose }
set kind ""
foreach line [split $gaps "\n"] {
  if {[string trim $line] eq "" || [tool_message $line]} {
    continue
  }
  if {[regexp {^Warning: There (?:is|are) (\d+) (.+)\.$} $line -> count kind]} {
    if {[regexp {missing set_(input|output)_delay} $kind]} {
      note "constraints: $count $kind"
    } elseif {$kind ne "unconstrained endpoints" && $kind ne "unconstrained endpoint"} {
      fail "constraints: $count $kind"
    }
    continue
  }
  if {$kind eq "" || ![regexp {^\s+(\S+)$} $line -> name]} {
    fail "constraints: unparsed line '$line'"
    continue
  }
  if {[string match "unconstrained endpoint*" $kind]} {
    set port [get_ports -quiet $name]
    set pin [get_pins -quiet $name]
    if {[llength $port] && [get_property $port direction] eq "input" \
          && [llength [get_fanout -from $port -pin_levels 1]] == 1} {
      note "constraints: input $name drives nothing"
    } elseif {[llength $pin] && [string is double -strict [get_property $pin slack_max]]} {
      # The timer also lists an endpoint whose hold check a written hold false path removes, such as the
      # first stage of a synchronizer on a reset pin. It keeps its maximum delay bound and is not counted.
      note "constraints: $name has a maximum delay bound and no hold check"
    } else {
      fail "constraints: unconstrained endpoint $name"
    }
  }
}

# SLACK BY CLOCK
# A path with only a bound on it, to a port or to a pin that the bound names,
# has no capturing clock, so it is counted under "none".
set path_limit 1000000
note [format "%-16s %-6s %12s %12s %10s" clock check "WNS (ps)" "TNS (ps)" failing]
foreach {side check} {max setup min hold} {
  set worst {}
  set total {}
  set failing {}
  foreach end [find_timing_paths -path_delay $side -group_path_count $path_limit -endpoint_path_count 1 -slack_max 0] {
    set clock [get_property $end endpoint_clock]
    set clock [expr {$clock eq "" ? "none" : [get_name $clock]}]
    set slack [get_property $end slack]
    dict incr failing $clock
    dict set total $clock [expr {[dict exists $total $clock] ? [dict get $total $clock] + $slack : $slack}]
    if {![dict exists $worst $clock] || $slack < [lindex [dict get $worst $clock] 0]} {
      dict set worst $clock [list $slack [get_full_name [get_property $end endpoint]]]
    }
  }
  foreach clock [concat [lmap item [all_clocks] {get_name $item}] none] {
    if {$clock eq "none"} {
      set ends [find_timing_paths -path_delay $side -to [all_outputs] -group_path_count $path_limit -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -path_delay $side -to [get_clocks $clock] -group_path_count 1 -endpoint_path_count 1]
    }
    set slacks {}
    foreach end $ends {
      set capture [get_property $end endpoint_clock]
      if {($clock eq "none") == ($capture eq "")} {
        lappend slacks [list [get_property $end slack] [get_full_name [get_property $end endpoint]]]
      }
    }
    # A failing bound on an internal pin is not among the paths to the ports.
    if {[dict exists $worst $clock]} {
      lappend slacks [dict get $worst $clock]
    }
    if {![llength $slacks]} {
      if {$clock ne "none"} {
        fail "$clock: no $check path is timed"
      }
      continue
    }
    lassign [lindex [lsort -real -index 0 $slacks] 0] wns worst_end
    set tns [expr {[dict exists $total $clock] ? [dict get $total $clock] : 0.0}]
    set count [expr {[dict exists $failing $clock] ? [dict get $failing $clock] : 0}]
    note [format "%-16s %-6s %12.1f %12.1f %10d" $clock $check $wns $tns $count]
    if {$wns < 0} {
      fail "$clock: $check WNS [format %.1f $wns] ps over $count endpoints, worst at $worst_end"
    }
  }
}

finish
