# Deliberately bad flow input: the heap's VDD pin left unconnected
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram_256x128" } {
    [$inst findITerm VDD] disconnect
  }
}
