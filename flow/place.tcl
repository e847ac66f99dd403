set input_db 6_stitch.odb
source $::env(LEVEL_DIR)/../load.tcl

# The root clock muxes stay as written: cloning or sizing one splits its clock tree.
set_dont_touch [get_cells -quiet *clock_mux.u_*]

# A clock that gets a trunk of its own at the tree stage keeps its plain wire until then.
foreach pattern $trunk_ports {
  set_dont_touch [get_nets -quiet $pattern]
}

# GROUPS
if {[file exists $::env(LEVEL_DIR)/groups.tcl]} {
  source $::env(LEVEL_DIR)/groups.tcl
}

# SCAN PORTS
# A level may hold its own chains off their scan pins during global placement. The chains' first and last
# flops stand anywhere on the strip, and their wires to the scan pins at mid-strip drew them, with the
# functional logic around them, from the east block into the control band and the north gap (ingress write
# registers 250 um west of their buffer, run top_s19a). The pins join their chains again before the
# electrical repair.
set detached_scan {}
if {[info exists scan_ports_after_global] && $scan_ports_after_global} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      if {[string match scan_in* [$bterm getName]] && [$iterm isInputSignal]} {
        lappend detached_scan [list $iterm $net]
      } elseif {[string match scan_out* [$bterm getName]] && [$iterm isOutputSignal]} {
        set buffer_input [[$iterm getInst] findITerm A]
        lappend detached_scan [list $buffer_input [$buffer_input getNet]]
      }
    }
  }
  foreach entry $detached_scan {
    [lindex $entry 0] disconnect
  }
  puts "Scan pins held off their chains in global placement: [llength $detached_scan]"
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density -random_seed 1
foreach entry $detached_scan {
  lassign $entry iterm net
  $iterm connect $net
}

# Partial blockages only steer global placement. The tap and end cells under them are fixed, which the
# legality check would count against the blockage, so they go before legalization.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0.0 && [$blockage getMaxDensity] < 100.0} {
    odb::dbBlockage_destroy $blockage
  }
}

# ELECTRICAL REPAIR
# Ports that a level buffers at its floorplan keep the buffer that stands at their pin.
foreach pattern $direct_ports {
  set_dont_touch [get_nets -quiet $pattern]
}
set block [ord::get_db_block]
proc port_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]
}
# ROOT MUXES
# A level may name clock pins whose root mux stands at the pin. Placed freely, the top's core and transmit
# muxes sat 60 um west of their pins, and the plain test_clk wire from its pin to them came to 65 ps of slew
# in shift against the clock-path limit of 60 (run top_s18b).
foreach port [expr {[info exists pinned_clock_ports] ? $pinned_clock_ports : {}}] {
  set bterm [$block findBTerm $port]
  set mux ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match *clock_mux.u_select [[$iterm getInst] getName]]} {
      set mux [$iterm getInst]
    }
  }
  if {$mux eq ""} {
    error "no root mux on the net of $port"
  }
  lassign [port_location $bterm] x y
  $mux setLocation [expr {round($x * [$block getDbUnitsPerMicron])}] [expr {round($y * [$block getDbUnitsPerMicron])}]
  $mux setPlacementStatus PLACED
}

# A reset pin that feeds the partitions and the level's own synchronizers gets a branch of its own for the
# synchronizers, behind a buffer at the pin. In shift their hold and removal checks ask for padding, which
# the repair put on the shared wire, and the partitions' functional release bound then missed by up to
# 239 ps (run top_slew). Synthesis has already buffered the pin, so its loads are found through buffers.
proc reset_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^BUFx} [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[reset_loads [$output getNet]]
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}
foreach port $reset_branch_ports {
  set bterm [$block findBTerm $port]
  set branch {}
  foreach iterm [reset_loads [$bterm getNet]] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend branch $iterm
    }
  }
  if {[llength $branch] == 0} {
    continue
  }
  # The buffer and its net must not share a name, which a netlist reader would refuse.
  set net [odb::dbNet_create $block ${port}_sync]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] ${port}_sync_buffer]
  [$buffer findITerm A] connect [$bterm getNet]
  [$buffer findITerm Y] connect $net
  lassign [port_location $bterm] x y
  $buffer setLocation [expr {round($x * [$block getDbUnitsPerMicron])}] [expr {round($y * [$block getDbUnitsPerMicron])}]
  $buffer setPlacementStatus PLACED
  # A later repair took the buffer of apb_rst_n out again, which reaches no partition, and left the pin
  # driving its synchronizer's bypass mux alone (run top_release).
  $buffer setDoNotTouch 1
  foreach iterm $branch {
    $iterm disconnect
    $iterm connect $net
  }
  puts "$port: [llength $branch] synchronizer loads on a branch of their own"
}
estimate_parasitics -placement
buffer_ports

# INPUT BUFFERS
# The timing repair took the buffers of some inputs out and drove the pin's wire from a buffer up to 90 um
# away (ibus_in_abort, the APB and lane data, run top_s15c). The timing models then read those inputs up
# to 2.9 ps early, since the model writer times a pin's wire at no input slew. Each input buffer that
# buffer_ports added therefore stands at its pin and stays as it is, and so does its wire to the pin.
# Outputs keep their repairs. The models read them within tolerance, and with the partition's output
# buffers held its clock-to-output fell by 15 ps at the fast corner, and the top's shift hold repair left
# 576 client outputs up to 36 ps short (run top_s16a).
set dbu [$block getDbUnitsPerMicron]
set kept_input_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"
      || [llength [$net getITerms]] != 1} {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]] || [$buffer isDoNotTouch]} {
    continue
  }
  lassign [port_location $bterm] x y
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
  incr kept_input_buffers
}
puts "Input buffers kept at their pins: $kept_input_buffers"

# The scan inputs are held by case analysis in the functional constraints, and buffer_ports passes them over.
# Where the chains start far from their pins, each buffer stands at its pin, which is where detailed
# placement would move it, so that the electrical repair below sees the whole wire behind it.
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    set at [expr {$scan_input_repair ? [list -location [port_location $bterm]] : {}}]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [[$bterm getNet] getName] -buffer_name scan_input -net_name scan_input {*}$at
  }
}
if {$test_input_buffer} {
  set bterm [$block findBTerm test_mode]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [[$bterm getNet] getName] -buffer_name test_mode_input \
    -net_name test_mode_input -location [port_location $bterm]
}
# In the functional mode test_clk is no clock, so no tree is built on it, and the repairs held its wire from
# the pin to the partition's root mux only to the data slew limit (85.6 ps at the mux in shift, run
# partition_closure, against the clock-path limit of 60 ps). A level that asks for it drives that wire from
# a clock buffer at the pin.
if {[info exists test_clock_buffer] && $test_clock_buffer ne ""} {
  set bterm [$block findBTerm test_clk]
  insert_buffer -buffer_cell $test_clock_buffer -net [[$bterm getNet] getName] -buffer_name test_clock_input \
    -net_name test_clock_input -location [port_location $bterm]
  set_dont_touch [get_cells -quiet test_clock_input*]
}
# Later repairs would take these buffers out again, since no timing needs them.
if {!$scan_input_repair} {
  set_dont_touch [get_cells -quiet scan_input*]
}
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H
# The scan enable, test mode and scan chain nets are constant under the functional case analysis, which
# hides their slew and load from the repair. Sign-off holds them to the limits in both modes.
# scan_in is held too, so where chains start far from their pins its case is lifted as well: with it held,
# the repair left the wires from the pin buffers to the chains' first flops unbuffered (slew up to
# 1.23 ns at the slow corner, run top_closure).
set held_ports [expr {$scan_input_repair ? {scan_en test_mode scan_in[*]} : {scan_en test_mode}}]
unset_case_analysis [get_ports $held_ports]
if {$scan_input_repair} {
  # The nets behind the inserted buffers have no parasitics yet, and would look short to the repair.
  estimate_parasitics -placement
}
repair_design {*}[expr {$design_slew_margin > 0 ? [list -slew_margin $design_slew_margin] : {}}]
set_case_analysis 0 [get_ports $held_ports]
set_dont_touch [get_cells -quiet {scan_input* test_mode_input*}]
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement

# Legalization moves the long buffered nets (resets, band wires) after the first repair, so a second pass
# takes up what it lost.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement

# RESULTS
write_db $build/7_place.odb
write_def $build/7_place.def
estimate_parasitics -placement
report_wns
report_tns
