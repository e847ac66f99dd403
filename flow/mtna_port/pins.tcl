set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

source $::env(LEVEL_DIR)/../pin_procs.tcl

# NORTH EDGE, CLIENT
set north [port_names {port_rx_clk port_rx_rst_n rx_data* rx_ctrl* tx_data* tx_ctrl*}]
set m5_slots [edge_slots 0.012 $die_width $pin_step $m5_strap $corner_clearance]
foreach {name x} [spread $north $m5_slots] {
  place_pin -pin_name $name -layer M5 -location [list $x $die_height] -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
}

# SOUTH EDGE, CONTROL BAND, CLOCKS AND TEST
set south [port_names {nom_* grant_* ing_credit egr_credit port_index* core_clk core_rst_n tx_clk tx_rst_n test_clk test_mode scan_en scan_in* scan_out*}]
foreach {name x} [spread $south $m5_slots] {
  place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
}

# WEST AND EAST EDGES, BUSES
# Every bus bit leaves on the east edge at the height where it enters on the west edge, so abutted copies join straight.
set m4_slots [edge_slots 0.012 $die_height $pin_step {width 0 spacing 0 pitch 1e9 offset -1} $corner_clearance]
set ingress_fields {}
foreach name [port_names ibus_in_*] {
  lappend ingress_fields [string range $name [string length ibus_in_] end]
}
foreach {field y} [spread $ingress_fields $m4_slots] {
  place_pin -pin_name ibus_in_$field -layer M4 -location [list 0 $y] -pin_size [list $pin_depth 0.024] -force_to_die_boundary
  place_pin -pin_name ibus_out_$field -layer M4 -location [list $die_width $y] -pin_size [list $pin_depth 0.024] -force_to_die_boundary
}

set m6_slots [edge_slots 0.016 $die_height $pin_step $m6_strap $corner_clearance]
set egress_fields {}
foreach name [port_names ebus_in_*] {
  lappend egress_fields [string range $name [string length ebus_in_] end]
}
foreach {field y} [spread $egress_fields $m6_slots] {
  place_pin -pin_name ebus_in_$field -layer M6 -location [list $die_width $y] -pin_size [list $pin_depth 0.032] -force_to_die_boundary
  place_pin -pin_name ebus_out_$field -layer M6 -location [list 0 $y] -pin_size [list $pin_depth 0.032] -force_to_die_boundary
}

# CHECK
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "pins without a place: $unplaced"
}
