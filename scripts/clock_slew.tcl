# CLOCK-PATH LIMITS
# The limit is taken from the SDC as it is read, so the check judges exactly what the constraints ask for.
set clock_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    lassign [lrange $args end-1 end] value clocks
    foreach clock $clocks {
      set name [get_name $clock]
      if {![dict exists $::clock_limits $name] || $value < [dict get $::clock_limits $name]} {
        dict set ::clock_limits $name $value
      }
    }
  }
  sdc_set_max_transition {*}$args
}

# DESIGN
# The top is timed flat with every partition copy and its own SPEF, so the slews at the partitions'
# first buffers come from the top's trunk drivers, which a partition model would hide. The partition
# alone is timed with its own constraints and ideal clocks at its pins.
set level [expr {[info exists ::env(TIMING_LEVEL)] ? $::env(TIMING_LEVEL) : "mtna_top"}]
if {$level eq "mtna_top"} {
  set ::flat_load_only 1
  source [file join [file dirname [info script]] flat_timing.tcl]
} elseif {$level eq "mtna_port"} {
  foreach name {TIMING_MODE TIMING_CORNER TIMING_REPORT_DIR TIMING_LIBS TIMING_PORT_NETLIST TIMING_PORT_SPEF TIMING_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
  foreach path [concat $::env(TIMING_LIBS) $::env(TIMING_PORT_NETLIST) $::env(TIMING_PORT_SPEF) $::env(TIMING_SDC)] {
    if {![file readable $path]} {
      error "cannot read $path"
    }
  }
  foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(TIMING_PORT_NETLIST)
  link_design mtna_port
  read_spef $::env(TIMING_PORT_SPEF)
  set ::clock_tree_built 1             ;# port budgets count from the built tree
  read_sdc $::env(TIMING_SDC)
  set_propagated_clock [all_clocks]
} else {
  error "TIMING_LEVEL must be mtna_top or mtna_port, not $level"
}

set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
file mkdir $::env(TIMING_REPORT_DIR)
set report [open $::env(TIMING_REPORT_DIR)/clock_slew.$mode.$corner.txt w]
set findings {}

proc line {text} {
  puts $::report $text
  puts $text
}

proc finding {text} {
  lappend ::findings $text
  line "FAIL $text"
}

line "Clock-path slew, $level, mode $mode, corner $corner"

# TREE PINS
# Every leaf pin that a clock reaches, from its source to the clock pins of registers, latches and
# SRAMs: buffers, inverters, clock gates and root muxes, input and output pins alike. The timer's
# clock arrivals name them, across the partition boundaries too, where a fanout walk stops.
set trees {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical]} {
    continue
  }
  foreach clock [get_property $pin clocks] {
    dict lappend trees [get_name $clock] $pin
  }
}

# ANNOTATION
# A tree net without parasitics would show the slew of a bare pin load, so every driver in a tree
# must be annotated.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set listing 0
foreach text [split $annotation "\n"] {
  if {[string trim $text] eq "" || [regexp {^\[(WARNING|INFO) } $text]} {
    continue
  }
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers\.$} $text]} {
    set listing 1
  } elseif {$listing && [regexp {^ (\S+)$} $text -> driver]} {
    dict set unannotated $driver 1
  } else {
    finding "annotation: unparsed line '$text'"
  }
}
if {!$listing} {
  finding "annotation: no count of unannotated drivers"
}

# SLEWS
# The slew of a pin is the larger of its rising and falling slew in the late analysis.
line [format "%-14s %-10s %7s %7s %10s %10s %10s %6s  %s" clock level pins sinks "worst (ps)" "sinks (ps)" "limit (ps)" over "worst pin"]
set level_pattern {^(u_port\d+)/}
foreach clock [lmap item [all_clocks] {get_name $item}] {
  if {![dict exists $trees $clock]} {
    finding "$clock: no tree pin found"
    continue
  }
  if {![dict exists $clock_limits $clock]} {
    finding "$clock: the SDC sets no clock-path slew limit"
    continue
  }
  set limit [dict get $clock_limits $clock]
  set rows {}
  foreach pin [dict get $trees $clock] {
    set name [get_full_name $pin]
    if {[get_property $pin direction] eq "output" && [dict exists $unannotated $name]} {
      finding "$clock: driver $name has no parasitics"
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      finding "$clock: no slew at $name ('$slew')"
      continue
    }
    set part [expr {[regexp $level_pattern $name -> partition] ? $partition : $level}]
    dict lappend rows $part [list $name $slew [get_property $pin is_register_clock] $pin]
  }
  set all [concat {*}[dict values $rows]]
  if {![llength $all]} {
    finding "$clock: no slew was read"
    continue
  }
  set parts [expr {[dict size $rows] > 1 ? [concat all [lsort [dict keys $rows]]] : [dict keys $rows]}]
  foreach part $parts {
    set entries [expr {$part eq "all" ? $all : [dict get $rows $part]}]
    set sinks [lsearch -all -inline -index 2 $entries 1]
    set sink_worst [expr {[llength $sinks] ? [format %.1f [lindex [lsort -real -decreasing -index 1 $sinks] 0 1]] : "-"}]
    set over [llength [lmap entry $entries {expr {[lindex $entry 1] > $limit ? 1 : [continue]}}]]
    lassign [lindex [lsort -real -decreasing -index 1 $entries] 0] worst_pin worst
    line [format "%-14s %-10s %7d %7d %10.1f %10s %10s %6d  %s" [expr {$part eq [lindex $parts 0] ? $clock : ""}] $part \
      [llength $entries] [llength $sinks] $worst $sink_worst $limit $over $worst_pin]
  }
  if {[lsearch -index 2 $all 1] < 0} {
    finding "$clock: reaches no register or SRAM clock pin"
  }
  set over [lsort -real -decreasing -index 1 [lmap entry $all {expr {[lindex $entry 1] > $limit ? $entry : [continue]}}]]
  if {[llength $over]} {
    lassign [lindex $over 0] worst_pin worst
    finding "$clock: [llength $over] pins over $limit ps, worst [format %.1f $worst] ps at $worst_pin"
    foreach entry [lrange $over 0 9] {
      lassign $entry name slew sink pin
      line [format "  %8.1f  %-24s %s" $slew [get_property [get_property $pin instance] ref_name] $name]
    }
  }
}

if {[llength $findings]} {
  line "FAILED: [llength $findings] findings"
  close $report
  exit 1
}
line "PASSED"
close $report
