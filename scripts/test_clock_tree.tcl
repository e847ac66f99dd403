set ::flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

# test_clk has no insertion or skew target, so its tree is measured and listed only. The figures are
# read as in the clock tree check: insertion on the late arrival, skew on the mean of early and late.
open_report test_clock_tree "Test clock tree"

if {[lmap clock [all_clocks] {get_name $clock}] ne "test_clk"} {
  fail "mode $mode has clocks [lmap clock [all_clocks] {get_name $clock}], not test_clk alone"
  finish
}
with_output_to_variable properties { report_clock_properties }
if {![regexp -line {^test_clk\s+\S+\s+(\S+)\s+\S+$} $properties -> rise_edge]} {
  fail "clock properties: no waveform for test_clk"
  finish
}

# SINK LATENCIES
set levels {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set found [arrivals $pin]
  if {![dict exists $found test_clk]} {
    fail "$name: test_clk does not reach this sink"
    continue
  }
  lassign [dict get $found test_clk] early late
  set level [expr {[regexp {^(u_port\d+)/} $name -> partition] ? $partition : "top"}]
  dict lappend levels $level [list [expr {$early - $rise_edge}] [expr {$late - $rise_edge}]]
}

# RESULTS
note [format "%-8s %7s %10s %10s %9s" level sinks "min (ps)" "max (ps)" "skew (ps)"]
set everything [concat {*}[dict values $levels]]
foreach level [concat all [lsort [dict keys $levels]]] {
  set entries [expr {$level eq "all" ? $everything : [dict get $levels $level]}]
  set means [lmap entry $entries {expr {([lindex $entry 0] + [lindex $entry 1]) / 2.0}}]
  note [format "%-8s %7d %10.1f %10.1f %9.1f" $level [llength $entries] \
    [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 0}]] \
    [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 1}]] \
    [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
}
if {![llength $everything]} {
  fail "test_clk reaches no sink"
}

finish
