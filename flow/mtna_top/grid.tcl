# Rails on M1 and M2 in the top's rows; straps on M7, M8 and M9 over the whole strip.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_strap core M7 $m7_strap
# CHANNEL STRAPS
# A logic channel between two macro columns that is wider than the strap pitch kept only one strap of each
# net, at its two edges, since the others fall on the macros' halos. The SRAM clock buffers and link logic in
# the 13 um channel west of the link macros then dropped 2.43% on VDD (run top_release). Such a channel gets
# a pair of its own in the middle.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_left [[[ord::get_db_block] getCoreArea] xMin]
set columns {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "mtna_port"} {
    set box [$inst getBBox]
    lappend columns [list [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box xMax] / double($dbu) + $macro_halo}]]
  }
}
set merged {}
foreach column [lsort -real -index 0 $columns] {
  if {[llength $merged] > 0 && [lindex $merged end 1] >= [lindex $column 0]} {
    lset merged end 1 [expr {max([lindex $merged end 1], [lindex $column 1])}]
  } else {
    lappend merged $column
  }
}
set pair_width [expr {2 * [dict get $m7_strap width] + [dict get $m7_strap spacing]}]
for {set index 1} {$index < [llength $merged]} {incr index} {
  set low [lindex $merged [expr {$index - 1}] 1]
  set high [lindex $merged $index 0]
  if {$high - $low < [dict get $m7_strap pitch]} {
    continue
  }
  set offset [expr {($low + $high - $pair_width) / 2.0 - $core_left / double($dbu)}]
  add_pdn_stripe -grid core -layer M7 -width [dict get $m7_strap width] -spacing [dict get $m7_strap spacing] \
    -pitch [dict get $m7_strap pitch] -offset [format %.3f $offset] -number_of_straps 1
  puts [format "Channel straps at %.2f um between macro columns %.2f and %.2f um" [expr {$offset + $core_left / double($dbu)}] $low $high]
}
# The core pair nearest the last column's east edge falls on the halo of the queue descriptors' register
# file and is cut over its height, so the rows beside that file drew from straps 10 um away and dropped
# 1.60% on VDD (run top_s15b). The channel east of the last column gets a pair at the halo's edge.
set offset [expr {[lindex $merged end 1] + [dict get $m7_strap spacing] - $core_left / double($dbu)}]
add_pdn_stripe -grid core -layer M7 -width [dict get $m7_strap width] -spacing [dict get $m7_strap spacing] \
  -pitch [dict get $m7_strap pitch] -offset [format %.3f $offset] -number_of_straps 1
puts [format "East channel straps at %.2f um beside the macro column ending at %.2f um" \
  [expr {$offset + $core_left / double($dbu)}] [lindex $merged end 1]]
add_strap core M8 $m8_strap
add_strap core M9 $m9_strap
add_pdn_connect -grid core -layers {M1 M2}
# The stacks from the rails to the M7 straps end in a row of V6 cuts, which by default stand 34 nm apart
# against the deck's 45 (48,860 V6.S markers across the die, run top_closure).
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
# The default via arrays between M8 and M9 break the deck's cut spacing.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITIONS
# The partitions bring their grid up to M6 pins; the top's M7 straps land on them. No halo: the rows of the
# north gap start 0.27 um above the partitions, and their rails take vias up to the same straps.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells mtna_port -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMS
# The macros' supply pins run on M4. Straps on M5, M6 and M7 over each macro carry them up to M8, since the
# narrow register files can sit between two of the top's M7 straps.
proc macro_grid {name cells m5 m6 m7 m7_cut_pitch} {
  define_pdn_grid -name $name -voltage_domains CORE -macro -cells $cells -halo {1.0 1.0 1.0 1.0}
  add_strap $name M5 $m5
  add_strap $name M6 $m6
  add_strap $name M7 $m7
  add_pdn_connect -grid $name -layers {M4 M5}
  add_pdn_connect -grid $name -layers {M5 M6}
  add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch $m7_cut_pitch
  add_pdn_connect -grid $name -layers {M7 M8}
}
# Two V6 columns and three rows under each M7 strap over the SRAMs. With 0.078 there as well the top routed
# with 26 violations, 13 of them M6 shorts at the pin edge of an ingress SRAM, and with this pitch with 10
# (runs top_final and top_final_sram078).
macro_grid srams {fakeram_256x128 fakeram_256x64 fakeram7_256x32} $macro_m5_strap $macro_m6_strap $macro_m7_strap \
  {0.34 0.08}

# A register file 6 um wide took one M5 strap a net at the SRAMs' pitch and dropped 5.5% behind it, so
# the register files get M5 straps at a third of that pitch and M6 and M7 straps at half. Their M6 to M7
# crossings take the core grid's 78 nm cut pitch: with the SRAMs' pitch each had 6 cuts, and the deskew
# register files became the worst drop of the top (2.21%, run top_final).
macro_grid register_files {fakeregfile_128x64 fakeregfile_32x46} $register_file_m5_strap $register_file_m6_strap \
  $register_file_m7_strap {0.078 0.078}
