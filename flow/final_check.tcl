set input_db 11_fill.odb
set repair_corners {slow fast}
set ::clock_tree_built 1
source $::env(LEVEL_DIR)/../load.tcl
set_propagated_clock [all_clocks]

# The routed level is held to what CI must see: every net routed, no router violation, every supply
# pin connected, every endpoint constrained, and no negative slack that the pending list does not name.
set block [ord::get_db_block]
set report [open $build/reports/final_check.txt w]
set failures {}

proc fail {text} {
  lappend ::failures $text
  puts $::report "FAIL $text"
}

# PENDING ROWS
set pending {}
set pending_file $::env(PENDING_FILE)
if {![file exists $pending_file]} {
  error "pending list $pending_file is missing"
}
set pending_channel [open $pending_file]
while {[gets $pending_channel line] >= 0} {
  if {[regexp {^(\S+)\s} $line -> key]} {
    lappend pending $key
  }
}
close $pending_channel

# ROUTING
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 5} {
      puts $report "unrouted net [$net getName]"
    }
  }
}
puts $report "unrouted_nets $unrouted"
if {$unrouted > 0} {
  fail "$unrouted nets have no wire"
}

set drc_file $build/reports/route_drc.rpt
if {![file exists $drc_file]} {
  fail "router violation report $drc_file is missing"
} else {
  set channel [open $drc_file]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  puts $report "router_violations $violations"
  if {$violations > 0 && "$::env(LEVEL):routing" ni $pending} {
    fail "$violations router violations"
  }
}

# SUPPLIES
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
      if {$floating <= 5} {
        puts $report "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
puts $report "unconnected_supply_pins $floating"
if {$floating > 0} {
  fail "$floating supply pins are unconnected"
}

# CONSTRAINED ENDPOINTS
foreach scene {slow fast} {
  read_spef -corner $scene $build/$::env(TOP).spef
}
with_output_to_variable unconstrained {check_setup -unconstrained_endpoints}
set unconstrained_count [regexp -all -line {^\s+\S} $unconstrained]
puts $report "unconstrained_endpoints $unconstrained_count"
if {$unconstrained_count > 0} {
  puts $report $unconstrained
  fail "$unconstrained_count unconstrained endpoints"
}

# SLACK
# Both corners are loaded, so each figure is the worse of the two. The timer works in seconds.
set setup_worst [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold_worst [expr {1e12 * [sta::worst_slack_cmd min]}]
puts $report [format "setup_wns_ps %.1f" $setup_worst]
puts $report [format "setup_tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $report [format "hold_wns_ps %.1f" $hold_worst]
if {($setup_worst < 0 || $hold_worst < 0) && "$::env(LEVEL):slack" ni $pending} {
  fail [format "negative slack: setup %.1f ps, hold %.1f ps" $setup_worst $hold_worst]
}
report_checks -path_delay max -group_path_count 5 > $build/reports/final_setup.txt
report_checks -path_delay min -group_path_count 5 > $build/reports/final_hold.txt

close $report
if {[llength $failures] > 0} {
  puts "final check failed: [join $failures {; }]"
  exit 1
}
puts "final check passed"
