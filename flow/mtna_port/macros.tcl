# The partition holds no macros: every SRAM is at the top.
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$macro_count > 0} {
  error "mtna_port must hold no macros, found $macro_count"
}
