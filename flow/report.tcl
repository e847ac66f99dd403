set input_db 7_place.odb
source $::env(LEVEL_DIR)/../load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set summary [open $build/reports/summary.txt w]

proc area_of {box dbu} {
  return [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
}

# CELLS AND THRESHOLDS
set cell_count 0
set cell_area 0.0
set sram_area 0.0
set partition_area 0.0
set flavours [dict create L 0 R 0 SL 0]
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    if {[string match fake* $name]} {
      set sram_area [expr {$sram_area + $area}]
    } else {
      set partition_area [expr {$partition_area + $area}]
    }
    continue
  }
  incr cell_count
  # Tap cells are left out of the utilization, as in the outline's derivation.
  if {![string match TAPCELL* $name]} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    dict incr flavours $flavour
  }
  if {[string match SDF* $name]} {
    incr scan_flops
  } elseif {[string match DFF* $name]} {
    incr plain_flops
  }
}
set core_area [area_of [$block getCoreArea] $dbu]
set utilization [expr {100.0 * ($cell_area + $sram_area) / ($core_area - $partition_area)}]
set slvt_share [expr {100.0 * [dict get $flavours SL] / max(1, $cell_count)}]

set die [$block getDieArea]
puts $summary [format "level            %s" $::env(LEVEL)]
puts $summary [format "die_um           %.3f x %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $summary [format "cells            %d" $cell_count]
puts $summary [format "cell_area_um2    %.1f" $cell_area]
puts $summary [format "sram_area_um2    %.1f" $sram_area]
puts $summary [format "partition_um2    %.1f" $partition_area]
puts $summary [format "utilization_pct  %.1f" $utilization]
puts $summary [format "lvt_rvt_slvt     %d %d %d" [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL]]
puts $summary [format "slvt_pct         %.1f" $slvt_share]
puts $summary [format "scan_flops       %d" $scan_flops]
puts $summary [format "plain_flops      %d" $plain_flops]

# TIMING
# Placement estimate with ideal clocks at the slow corner; the timer works in seconds.
estimate_parasitics -placement
puts $summary [format "setup_wns_ps     %.1f" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $summary [format "setup_tns_ps     %.1f" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $summary [format "hold_wns_ps      %.1f" [expr {1e12 * [sta::worst_slack_cmd min]}]]

# Setup by path group: one per clock, with the bounded crossings under "path delay".
foreach group [sta::path_group_names] {
  set worst [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 1 -endpoint_path_count 1]
  if {[llength $worst] == 0} {
    continue
  }
  set total 0.0
  set failing 0
  foreach path_end [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path_end slack]}]
    incr failing
  }
  puts $summary [format "group %-16s wns %8.1f tns %9.1f failing %d" [string map {" " _} $group] \
    [get_property [lindex $worst 0] slack] $total $failing]
}
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded > $build/reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack > $build/reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_electrical.txt

# FLOORPLAN CHECKS
source $level_dir/checks.tcl
close $summary
