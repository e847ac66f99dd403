read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The supply straps and their pins would cover the cells at this scale, so they are dropped from the loaded copy.
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}

# Fill and decap cells would hide the placed cells under one even grey.
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}

save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
