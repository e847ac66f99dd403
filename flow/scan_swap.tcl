set input_db 2_floorplan.odb
source $::env(LEVEL_DIR)/../load.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

# SWAP
# The scan flop has two more pins, so the database cannot swap the master in place: each flop is rebuilt with
# its own name and nets. Every plain flop of either edge takes its scan twin of the same strength and threshold; the reset synchronizer's
# asynchronous flops have no twin and stay plain.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $name -> edge strength flavour]} {
    if {[regexp {^DFF} $name]} {
      lappend kept [$inst getName]
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${strength}_ASAP7_75t_$flavour]
  set inst_name [$inst getName]
  set scan_flop [odb::dbInst_create $block $scan_master ${inst_name}_scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $inst_name
  incr swapped
}
puts "Swapped $swapped flops to scan flops; [llength $kept] kept plain:"
foreach name $kept {
  puts "  $name"
}

# CLOCK GATE TEST ENABLE
# Synthesis ties the SE pin of every inferred clock gate low. It is moved onto scan_en, so that each gate
# stays open while the chains shift.
set gates 0
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] ne "NULL"} {
    $test_enable disconnect
  }
  $test_enable connect $scan_enable
  incr gates
}
puts "Clock gates on scan_en: $gates"

write_db $build/3_scan.odb
write_def $build/3_scan.def
