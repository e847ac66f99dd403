# Both levels are loaded flat, as the flat timing check loads them, and every output within the window
# is listed with its hold slack at this corner.
set ::flat_load_only 1
source [file join [file dirname [info script]] .. scripts flat_timing.tcl]

set window 50
set list [open $::env(FLAT_HOLD_LIST) w]
foreach path [find_timing_paths -path_delay min -to [all_outputs] -group_path_count 5000 -endpoint_path_count 1 \
                -slack_max $window] {
  puts $list [format "%s %.2f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $list
