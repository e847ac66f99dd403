set ::flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

# LIMITS
# Insertion and skew in ps. Clocks that reach the partitions share their
# budget with the partition trees.
set limits {
  core_clk     {650 120}
  tx_clk       {650 120}
  port*_rx_clk {650 120}
  mtn*_rx_clk  {380 60}
  apb_clk      {380 60}
}

open_report clock_tree "Clock trees"

# CLOCK EDGES
with_output_to_variable properties { report_clock_properties }
set rise_edge {}
foreach line [split $properties "\n"] {
  if {[tool_message $line]} {
    continue
  }
  if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)$} $line -> name period rise fall]} {
    dict set rise_edge $name $rise
  } elseif {[string trim $line] ne "" && ![regexp {^(Clock\s+Period|-+$)} $line]} {
    fail "clock properties: unparsed line '$line'"
  }
}
foreach clock [all_clocks] {
  if {![dict exists $rise_edge [get_name $clock]]} {
    fail "clock properties: no waveform for [get_name $clock]"
  }
}

# SINK LATENCIES
# The sinks are the clock pins of every register, latch and SRAM, partition
# registers included. Clock gates and the root muxes sit on the tree and are
# not sinks. The latency of a sink is the arrival of the source's rising edge,
# early and late with the derates. Insertion is judged on the late figure and
# skew on the mean of early and late, so that the 5% derate, which the timing
# checks already carry, is not counted as imbalance.
set sinks {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set found [arrivals $pin]
  if {[dict size $found] > 1} {
    fail "$name: [dict size $found] clocks reach this sink"
  }
  dict for {clock times} $found {
    if {![dict exists $rise_edge $clock]} {
      continue
    }
    set edge [dict get $rise_edge $clock]
    lassign $times early late
    set early [expr {$early - $edge}]
    set late [expr {$late - $edge}]
    set level [expr {[regexp {^(u_port\d+)/} $name -> partition] ? $partition : "top"}]
    dict lappend sinks $clock [list $name $level $early $late [expr {($early + $late) / 2.0}]]
  }
}

# Early, late and mean figures of a list of sinks.
proc spread {entries} {
  set early [lmap entry $entries {lindex $entry 2}]
  set late [lmap entry $entries {lindex $entry 3}]
  set mean [lmap entry $entries {lindex $entry 4}]
  set low [tcl::mathfunc::min {*}$mean]
  set high [tcl::mathfunc::max {*}$mean]
  list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [expr {$high - $low}]
}

proc extreme {entries index pick} {
  set sorted [lsort -real -index $index $entries]
  lindex [expr {$pick eq "min" ? [lindex $sorted 0] : [lindex $sorted end]}] 0
}

# RESULTS
note [format "%-14s %-8s %7s %10s %10s %9s %10s %9s" clock level sinks "min (ps)" "max (ps)" "skew (ps)" "limit ins" "limit sk"]
foreach clock [lmap item [all_clocks] {get_name $item}] {
  set limit {}
  dict for {pattern values} $limits {
    if {[string match $pattern $clock]} {
      set limit $values
      break
    }
  }
  if {![llength $limit]} {
    fail "$clock: no insertion or skew target"
    continue
  }
  lassign $limit insertion_limit skew_limit
  if {![dict exists $sinks $clock]} {
    fail "$clock: reaches no sink"
    continue
  }
  set entries [dict get $sinks $clock]
  set levels {}
  foreach entry $entries {
    dict lappend levels [lindex $entry 1] $entry
  }
  lassign [spread $entries] low high skew
  note [format "%-14s %-8s %7d %10.1f %10.1f %9.1f %10d %9d" $clock all [llength $entries] $low $high $skew $insertion_limit $skew_limit]
  foreach level [lsort [dict keys $levels]] {
    lassign [spread [dict get $levels $level]] level_low level_high level_skew
    note [format "%-14s %-8s %7d %10.1f %10.1f %9.1f" "" $level [llength [dict get $levels $level]] $level_low $level_high $level_skew]
  }
  if {$high > $insertion_limit} {
    fail "$clock: insertion [format %.1f $high] ps over $insertion_limit ps at [extreme $entries 3 max]"
  }
  if {$skew > $skew_limit} {
    fail "$clock: skew [format %.1f $skew] ps over $skew_limit ps, from [extreme $entries 4 min] to [extreme $entries 4 max]"
  }
}

finish
