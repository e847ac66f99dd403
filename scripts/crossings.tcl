set ::flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

# LIMITS
set delay_limit 700
set spread_limit 150

set table_path $report_dir/crossings.$mode.$corner.tsv
open_report crossings "Gray bus crossings"

# The one clock at a register clock pin, with its late arrival.
proc clock_at {pin} {
  set found [arrivals $pin]
  if {[dict size $found] != 1} {
    fail "[get_full_name $pin]: [dict size $found] clocks, not one"
    return {}
  }
  set clock [lindex [dict keys $found] 0]
  list $clock [lindex [dict get $found $clock] 1]
}

# BUSES
# A bus is the set of registers <fifo>.wr_gray[i] or <fifo>.rd_gray[i] and the
# first stages <fifo>.u_sync_wr_gray.stage1[i] of its synchronizer.
set launches {}
set stages {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {![string match *gray* $name]} {
    continue
  }
  set plain [string map {\\ {}} $name]
  if {[regexp {^(.*)\.u_sync_(wr|rd)_gray\.stage1\[(\d+)\]} $plain -> fifo side bit]} {
    dict set stages "$fifo.${side}_gray" $bit $cell
  } elseif {[regexp {\.u_sync_(wr|rd)_gray\.stage\d+\[\d+\]} $plain]} {
    continue
  } elseif {[regexp {^(.*)\.(wr|rd)_gray\[(\d+)\]} $plain -> fifo side bit]} {
    dict set launches "$fifo.${side}_gray" $bit $cell
  } else {
    fail "register $name is named as a Gray pointer but fits no bus"
  }
}
if {![dict size $launches]} {
  fail "no Gray bus found"
}
foreach bus [dict keys $stages] {
  if {![dict exists $launches $bus]} {
    fail "$bus: synchronizer without a pointer register"
  }
}

# MEASUREMENT
# The delay of a bit runs from the launching register's clock pin to the D pin
# of its first synchronizer stage, so it is what the 700 ps bound of the
# constraints measures with clock latency ignored. The spread of a bus compares
# the moments at which each bit settles against the clock of its own first
# stage: the arrival at D from the launching clock's edge, launch latency
# included, less the capture latency at that stage's clock pin. Both latencies
# therefore count, because either one shifts a bit against the others. Every
# figure is taken on late arrivals, so the derate scales all bits alike.
set table [open $table_path w]
puts $table [join {bus launch_clock capture_clock bits delay_min delay_max spread} "\t"]
note [format "%-58s %-13s %-13s %4s %9s %9s %9s" bus launch capture bits "min (ps)" "max (ps)" "spread"]
foreach bus [lsort [dict keys $launches]] {
  set bits [lsort -integer [dict keys [dict get $launches $bus]]]
  if {[llength $bits] < 2} {
    fail "$bus: only [llength $bits] bit"
  }
  if {![dict exists $stages $bus]} {
    fail "$bus: no synchronizer"
    continue
  }
  set delays {}
  set settles {}
  set clocks {}
  foreach bit $bits {
    set launch [dict get $launches $bus $bit]
    if {![dict exists $stages $bus $bit]} {
      fail "$bus\[$bit\]: no first synchronizer stage"
      continue
    }
    set stage [dict get $stages $bus $bit]
    set launch_clock_pin [get_pins -of_objects $launch -filter "is_register_clock == 1"]
    set stage_clock_pin [get_pins -of_objects $stage -filter "is_register_clock == 1"]
    set stage_data_pin [get_pins -of_objects $stage -filter "name == D"]
    if {[llength $launch_clock_pin] != 1 || [llength $stage_clock_pin] != 1 || [llength $stage_data_pin] != 1} {
      fail "$bus\[$bit\]: clock or data pin not found"
      continue
    }

    set launch_side [clock_at $launch_clock_pin]
    set capture_side [clock_at $stage_clock_pin]
    if {![llength $launch_side] || ![llength $capture_side]} {
      continue
    }
    lassign $launch_side launch_clock launch_latency
    lassign $capture_side capture_clock capture_latency
    if {$launch_clock eq $capture_clock} {
      fail "$bus\[$bit\]: launched and captured on $launch_clock, no crossing"
      continue
    }

    # The pointer register must be the one source on the launching side. The
    # synchronizer's own reset, on the capturing clock, may gate the D pin.
    set foreign {}
    set launch_name [get_full_name $launch_clock_pin]
    set sources [get_fanin -to $stage_data_pin -startpoints_only]
    foreach source $sources {
      set source_name [get_full_name $source]
      if {$source_name eq $launch_name} {
        continue
      }
      set source_side [expr {[get_property $source is_register_clock] ? [clock_at $source] : {}}]
      if {[lindex $source_side 0] ne $capture_clock} {
        lappend foreign $source_name
      }
    }
    if {$launch_name ni [lmap source $sources {get_full_name $source}] || [llength $foreign]} {
      fail "$bus\[$bit\]: first stage not fed by its pointer register alone ([join $foreign {, }])"
      continue
    }
    set data [arrivals $stage_data_pin]
    if {![dict exists $data $launch_clock] || [llength [lsearch -all -inline -not -exact [dict keys $data] $capture_clock]] != 1} {
      fail "$bus\[$bit\]: data from [join [dict keys $data] {, }]"
      continue
    }
    set arrival [lindex [dict get $data $launch_clock] 1]
    lappend delays [expr {$arrival - $launch_latency}]
    lappend settles [expr {$arrival - $capture_latency}]
    dict set clocks [list $launch_clock $capture_clock] 1
  }
  if {[dict size $clocks] != 1} {
    fail "$bus: bits on [dict size $clocks] pairs of clocks"
    continue
  }
  lassign [lindex [dict keys $clocks] 0] launch_clock capture_clock
  set delay_min [tcl::mathfunc::min {*}$delays]
  set delay_max [tcl::mathfunc::max {*}$delays]
  set spread [expr {[tcl::mathfunc::max {*}$settles] - [tcl::mathfunc::min {*}$settles]}]
  note [format "%-58s %-13s %-13s %4d %9.1f %9.1f %9.1f" $bus $launch_clock $capture_clock [llength $delays] $delay_min $delay_max $spread]
  puts $table [join [list $bus $launch_clock $capture_clock [llength $delays] \
    [format %.1f $delay_min] [format %.1f $delay_max] [format %.1f $spread]] "\t"]
  if {$delay_max > $delay_limit} {
    fail "$bus: delay [format %.1f $delay_max] ps over $delay_limit ps"
  }
  if {$spread > $spread_limit} {
    fail "$bus: spread [format %.1f $spread] ps over $spread_limit ps"
  }
}
close $table

note "[dict size $launches] buses"
finish
