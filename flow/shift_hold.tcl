set input_db 8_cts.odb
set repair_corners {slow fast}
set ::clock_tree_built 1
set mode shift
source $::env(LEVEL_DIR)/../load.tcl
set_propagated_clock [all_clocks]

# SHIFT MODE HOLD
# In shift every root carries test_clk, so paths between the functional domains become paths of one
# clock with unlike tree latencies, and the tester's reset inputs meet the synchronizers' clear pins.
# Only hold is repaired here, since shift runs at 100 MHz.
# A level may ask more margin at the tester's inputs: their least input delay is lowered by the difference,
# so that the repair pads them further. The shift constraints name those inputs tester_in.
if {[info exists shift_input_hold_margin] && $shift_input_hold_margin > $hold_margin} {
  if {![info exists ::tester_in]} {
    error "the shift constraints define no tester_in"
  }
  set_input_delay {*}[at_mean_arrival test_clk] -min [expr {$hold_margin - $shift_input_hold_margin}] $::tester_in
}
estimate_parasitics -placement
report_worst_slack -min
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# RESULTS
write_db $build/8_shift_hold.odb
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
