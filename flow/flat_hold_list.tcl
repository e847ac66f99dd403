# Both levels are loaded flat, as the flat timing check loads them, and every hold path within the window
# that the top can pad is listed with its slack at this corner: an output by its port, and a path into a
# partition by the top's pin that drives the partition's input.
set ::flat_load_only 1
source [file join [file dirname [info script]] .. scripts flat_timing.tcl]

set window 10
set list [open $::env(FLAT_HOLD_LIST) w]
foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $window] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set slack [format %.2f [get_property $path slack]]
  if {[llength [get_ports -quiet $endpoint]]} {
    puts $list "port $endpoint $slack"
    continue
  }
  if {![regexp {^(u_port\d+)/} $endpoint -> partition]} {
    continue
  }
  # The last pin of the path outside the partition drives its input. A path that starts inside it is
  # the partition's own.
  set driver ""
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    if {[string match $partition/* $pin]} {
      break
    }
    set driver $pin
  }
  if {$driver ne "" && [llength [get_pins -quiet $driver]]} {
    puts $list "pin $driver $partition $slack"
  }
}
close $list
